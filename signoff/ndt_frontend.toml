include = "signoff/ndt_frontend.limits.toml"
design = "designs/ndt_frontend.json"

[files]
synth = "build/ndt_frontend/1_2_yosys.v"
odb = "build/ndt_frontend/6_final.odb"
gds = "build/ndt_frontend/6_final.gds"

# MODES
# One SDC serves both modes and takes the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ndt_frontend.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndt_frontend.sdc"]

# PORT BUDGETS
# The top may take half the period of every boundary path.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MACROS
# None stands in this partition. The bench runs it inside the whole engine,
# whose scan buffer and lanes hold these.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into four chains after global placement"

# RESERVED FIELDS
[[allow]]
what = "constant_output"
names = [
    "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]",
    "req_data[224]", "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]",
    "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]", "req_data[238]", "req_data[239]",
    "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]",
    "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]",
    "req_data[256]", "req_data[257]", "req_data[258]", "req_data[259]", "req_data[260]", "req_data[261]", "req_data[262]", "req_data[263]",
    "req_data[264]", "req_data[265]", "req_data[266]", "req_data[267]", "req_data[268]", "req_data[269]", "req_data[270]", "req_data[271]",
    "req_data[272]", "req_data[273]", "req_data[274]", "req_data[275]", "req_data[276]", "req_data[277]", "req_data[278]", "req_data[279]",
    "req_data[280]", "req_data[281]", "req_data[282]", "req_data[283]", "req_data[284]", "req_data[285]", "req_data[286]", "req_data[287]",
    "req_data[288]", "req_data[289]", "req_data[290]", "req_data[291]", "req_data[292]", "req_data[293]", "req_data[294]", "req_data[295]",
    "req_data[296]", "req_data[297]", "req_data[298]", "req_data[299]", "req_data[300]", "req_data[301]", "req_data[302]", "req_data[303]",
    "req_data[304]", "req_data[305]", "req_data[306]", "req_data[307]", "req_data[308]", "req_data[309]", "req_data[310]", "req_data[311]",
    "req_data[312]", "req_data[313]", "req_data[314]", "req_data[315]", "req_data[316]", "req_data[317]", "req_data[318]", "req_data[319]",
    "req_data[320]", "req_data[321]", "req_data[322]", "req_data[323]", "req_data[324]", "req_data[325]", "req_data[326]", "req_data[327]",
    "req_data[328]", "req_data[329]", "req_data[330]", "req_data[331]", "req_data[332]", "req_data[333]", "req_data[334]", "req_data[335]",
    "req_data[336]", "req_data[337]", "req_data[338]", "req_data[339]", "req_data[340]", "req_data[341]", "req_data[342]", "req_data[343]",
    "req_data[344]", "req_data[345]", "req_data[346]", "req_data[347]", "req_data[348]", "req_data[349]", "req_data[350]", "req_data[351]",
    "req_data[352]", "req_data[353]", "req_data[354]", "req_data[355]", "req_data[356]", "req_data[357]", "req_data[358]", "req_data[359]",
    "req_data[360]", "req_data[361]", "req_data[362]", "req_data[363]", "req_data[364]", "req_data[365]", "req_data[366]", "req_data[367]",
    "req_data[368]", "req_data[369]", "req_data[370]", "req_data[371]", "req_data[372]", "req_data[373]", "req_data[374]", "req_data[375]",
    "req_data[376]", "req_data[377]", "req_data[378]", "req_data[379]", "req_data[380]", "req_data[381]", "req_data[382]", "req_data[383]",
    "req_data[384]", "req_data[385]", "req_data[386]", "req_data[387]", "req_data[388]", "req_data[389]", "req_data[390]", "req_data[391]",
    "req_data[392]", "req_data[393]", "req_data[394]", "req_data[395]", "req_data[396]", "req_data[397]", "req_data[398]", "req_data[399]",
    "req_data[400]", "req_data[401]", "req_data[402]", "req_data[403]", "req_data[404]", "req_data[405]", "req_data[406]", "req_data[407]",
    "req_data[408]", "req_data[409]", "req_data[410]", "req_data[411]", "req_data[412]", "req_data[413]", "req_data[414]", "req_data[415]",
    "req_data[416]", "req_data[417]", "req_data[418]", "req_data[419]", "req_data[420]", "req_data[421]", "req_data[422]", "req_data[423]",
    "req_data[424]", "req_data[425]", "req_data[426]", "req_data[427]", "req_data[428]", "req_data[429]", "req_data[430]", "req_data[431]",
    "req_data[432]", "req_data[433]", "req_data[434]", "req_data[435]", "req_data[436]", "req_data[437]", "req_data[438]", "req_data[439]",
    "req_data[440]", "req_data[441]", "req_data[442]", "req_data[443]", "req_data[444]", "req_data[445]", "req_data[446]", "req_data[447]",
    "req_data[448]", "req_data[449]", "req_data[450]", "req_data[451]", "req_data[452]", "req_data[453]", "req_data[454]", "req_data[455]",
    "req_data[456]", "req_data[457]", "req_data[458]", "req_data[459]", "req_data[460]", "req_data[461]", "req_data[462]", "req_data[463]",
    "req_data[464]", "req_data[465]", "req_data[466]", "req_data[467]", "req_data[468]", "req_data[469]", "req_data[470]", "req_data[471]",
    "req_data[472]", "req_data[473]", "req_data[474]", "req_data[475]", "req_data[476]", "req_data[477]", "req_data[478]", "req_data[479]",
    "req_data[480]", "req_data[481]", "req_data[482]", "req_data[483]", "req_data[484]", "req_data[485]", "req_data[486]", "req_data[487]",
    "req_data[488]", "req_data[489]", "req_data[490]", "req_data[491]", "req_data[492]", "req_data[493]", "req_data[494]", "req_data[495]",
    "req_data[496]", "req_data[497]", "req_data[498]", "req_data[499]", "req_data[500]", "req_data[501]", "req_data[502]", "req_data[503]",
    "req_data[504]", "req_data[505]", "req_data[506]", "req_data[507]", "req_data[508]", "req_data[509]", "req_data[510]", "req_data[511]",
    "req_data[512]", "req_data[513]", "req_data[514]", "req_data[515]", "req_data[516]", "req_data[517]", "req_data[518]", "req_data[519]",
    "req_data[520]", "req_data[521]", "req_data[522]", "req_data[523]", "req_data[524]", "req_data[525]", "req_data[526]", "req_data[527]",
    "req_data[528]", "req_data[529]", "req_data[530]", "req_data[531]", "req_data[532]", "req_data[533]", "req_data[534]", "req_data[535]",
    "req_data[536]", "req_data[537]", "req_data[538]", "req_data[539]", "req_data[540]", "req_data[541]", "req_data[542]", "req_data[543]",
    "req_data[544]", "req_data[545]", "req_data[546]", "req_data[547]", "req_data[548]", "req_data[549]", "req_data[550]", "req_data[551]",
    "req_data[552]", "req_data[553]", "req_data[554]", "req_data[555]", "req_data[556]", "req_data[557]", "req_data[558]", "req_data[559]",
    "req_data[560]", "req_data[561]", "req_data[562]", "req_data[563]", "req_data[564]", "req_data[565]", "req_data[566]", "req_data[567]",
    "req_data[568]", "req_data[569]", "req_data[570]", "req_data[571]", "req_data[572]", "req_data[573]", "req_data[574]", "req_data[575]",
    "req_data[576]", "req_data[577]", "req_data[578]", "req_data[579]", "req_data[580]", "req_data[581]", "req_data[582]", "req_data[583]",
    "req_data[584]", "req_data[585]", "req_data[586]", "req_data[587]", "req_data[588]", "req_data[589]", "req_data[590]", "req_data[591]",
    "req_data[592]", "req_data[593]", "req_data[594]", "req_data[595]", "req_data[596]", "req_data[597]", "req_data[598]", "req_data[599]",
    "req_data[600]", "req_data[601]", "req_data[602]", "req_data[603]", "req_data[604]", "req_data[605]", "req_data[606]", "req_data[607]",
    "req_data[608]", "req_data[609]", "req_data[610]", "req_data[611]", "req_data[612]", "req_data[613]", "req_data[614]", "req_data[615]",
    "req_data[616]", "req_data[617]", "req_data[618]", "req_data[619]", "req_data[620]", "req_data[621]", "req_data[622]", "req_data[623]",
    "req_data[624]", "req_data[625]", "req_data[626]", "req_data[627]", "req_data[628]", "req_data[629]",
    "req_data[633]", "req_data[634]", "req_data[635]", "req_data[636]", "req_data[637]", "req_data[638]", "req_data[639]",
]
reason = "reserved request fields and the kind field are zero in every pair request that the front end issues"

[[allow]]
what = "unread_input"
names = [
    "sbuf_rd_data[162]", "sbuf_rd_data[163]", "sbuf_rd_data[164]", "sbuf_rd_data[165]", "sbuf_rd_data[166]", "sbuf_rd_data[167]", "sbuf_rd_data[168]", "sbuf_rd_data[169]",
    "sbuf_rd_data[170]", "sbuf_rd_data[171]", "sbuf_rd_data[172]", "sbuf_rd_data[173]", "sbuf_rd_data[174]", "sbuf_rd_data[175]", "sbuf_rd_data[176]", "sbuf_rd_data[177]",
    "sbuf_rd_data[178]", "sbuf_rd_data[179]", "sbuf_rd_data[180]", "sbuf_rd_data[181]", "sbuf_rd_data[182]", "sbuf_rd_data[183]", "sbuf_rd_data[184]", "sbuf_rd_data[185]",
    "sbuf_rd_data[186]", "sbuf_rd_data[187]", "sbuf_rd_data[188]", "sbuf_rd_data[189]", "sbuf_rd_data[190]", "sbuf_rd_data[191]", "sbuf_rd_data[192]", "sbuf_rd_data[193]",
    "sbuf_rd_data[194]", "sbuf_rd_data[195]", "sbuf_rd_data[196]", "sbuf_rd_data[197]", "sbuf_rd_data[198]", "sbuf_rd_data[199]", "sbuf_rd_data[200]", "sbuf_rd_data[201]",
    "sbuf_rd_data[202]", "sbuf_rd_data[203]", "sbuf_rd_data[204]", "sbuf_rd_data[205]", "sbuf_rd_data[206]", "sbuf_rd_data[207]", "sbuf_rd_data[208]", "sbuf_rd_data[209]",
    "sbuf_rd_data[210]", "sbuf_rd_data[211]", "sbuf_rd_data[212]", "sbuf_rd_data[213]", "sbuf_rd_data[214]", "sbuf_rd_data[215]", "sbuf_rd_data[216]", "sbuf_rd_data[217]",
    "sbuf_rd_data[218]", "sbuf_rd_data[219]", "sbuf_rd_data[220]", "sbuf_rd_data[221]", "sbuf_rd_data[222]", "sbuf_rd_data[223]", "sbuf_rd_data[224]", "sbuf_rd_data[225]",
    "sbuf_rd_data[226]", "sbuf_rd_data[227]", "sbuf_rd_data[228]", "sbuf_rd_data[229]", "sbuf_rd_data[230]", "sbuf_rd_data[231]", "sbuf_rd_data[232]", "sbuf_rd_data[233]",
    "sbuf_rd_data[234]", "sbuf_rd_data[235]", "sbuf_rd_data[236]", "sbuf_rd_data[237]", "sbuf_rd_data[238]", "sbuf_rd_data[239]", "sbuf_rd_data[240]", "sbuf_rd_data[241]",
    "sbuf_rd_data[242]", "sbuf_rd_data[243]", "sbuf_rd_data[244]", "sbuf_rd_data[245]", "sbuf_rd_data[246]", "sbuf_rd_data[247]", "sbuf_rd_data[248]", "sbuf_rd_data[249]",
    "sbuf_rd_data[250]", "sbuf_rd_data[251]", "sbuf_rd_data[252]", "sbuf_rd_data[253]", "sbuf_rd_data[254]", "sbuf_rd_data[255]",
]
reason = "bits 255 to 162 of a scan record are reserved, stored and ignored"
