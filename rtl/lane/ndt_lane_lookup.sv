// Voxel key, index hash and map record lookup with two pair slots.
module ndt_lane_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   voxel_shift,
  input  logic [31:0]  hash_seed,

  input  logic         dispatch,
  input  logic [215:0] request_data,
  input  logic [2:0]   request_code,
  output logic         slot_free,
  output logic         empty,

  output logic         index_read,
  output logic [8:0]   index_read_bucket,
  input  logic [9:0]   index_read_word,
  output logic         record_read,
  output logic [8:0]   record_read_address,
  input  logic [201:0] record_read_data,

  input  logic         pair_take,
  output logic         pair_ready,
  output logic [53:0]  pair_difference,
  output logic [107:0] pair_covariance_sum,
  output logic [107:0] pair_covariance,
  output logic [53:0]  pair_rotated_mean
);

  logic signed [17:0] head_position [3];
  logic signed [17:0] shifted_position [3];
  logic [12:0]  key_axis [3];
  logic [12:0]  key_step [3];
  logic [38:0]  head_key;
  logic         allocate_slot;

  logic         valid_1;
  logic         slot_1;
  logic [38:0]  key_1;
  logic [38:0]  hash_0;
  logic [38:0]  hash_1;
  logic [38:0]  hash_2;
  logic [38:0]  hash_3;
  logic         valid_2;
  logic         slot_2;
  logic [38:0]  hash_mid;
  logic [38:0]  hash_4;
  logic         valid_3;
  logic         slot_3;
  logic [8:0]   address_hash_3;
  logic         valid_4;
  logic         slot_4;
  logic         valid_5;
  logic         slot_5;
  logic         hit_5;
  logic         unused_hash_low;

  logic [1:0]   slot_busy;
  logic [1:0]   slot_ready;
  logic [1:0]   slot_busy_next;
  logic [1:0]   slot_release;
  logic         slot_older;
  logic         take_slot;
  logic [215:0] slot_request [2];
  logic [38:0]  slot_key [2];
  logic [161:0] slot_record [2];
  logic [53:0]  slot_difference [2];
  logic [107:0] slot_covariance_sum [2];

  // VOXEL KEY
  for (genvar axis = 0; axis < 3; axis++) begin : g_key
    assign head_position[axis] = request_data[18*axis+17:18*axis];
    assign shifted_position[axis] = head_position[axis] >>> voxel_shift;

    always_comb begin
      if (request_code == 3'(2*axis+1)) begin
        key_step[axis] = 13'h1fff;
      end else if (request_code == 3'(2*axis+2)) begin
        key_step[axis] = 13'h0001;
      end else begin
        key_step[axis] = 13'h0000;
      end
    end

    assign key_axis[axis] = shifted_position[axis][12:0] + key_step[axis];
  end

  assign head_key = {key_axis[2], key_axis[1], key_axis[0]};

  // SLOT ALLOCATION
  assign slot_free = ~&slot_busy;
  assign allocate_slot = slot_busy[0];

  // LOOKUP STAGES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= dispatch;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= record_read;
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= allocate_slot;
    key_1 <= head_key;
    slot_2 <= slot_1;
    hash_mid <= hash_2;
    slot_3 <= slot_2;
    address_hash_3 <= hash_4[29:21];
    slot_4 <= slot_3;
    slot_5 <= slot_4;
  end

  // INDEX HASH
  // The second half of the hash drives the index macros without a register, so
  // the record arrives five cycles after the request.
  assign hash_0 = key_1 ^ {7'd0, hash_seed};
  assign hash_1 = hash_0 ^ (hash_0 >> 13);
  assign hash_2 = hash_1 + (hash_1 << 9);
  assign hash_3 = hash_mid ^ (hash_mid >> 17);
  assign hash_4 = hash_3 + (hash_3 << 21);

  assign unused_hash_low = ^hash_4[20:0];

  assign index_read = valid_2;
  assign index_read_bucket = hash_4[38:30];

  // MAP ADDRESS
  // An invalid bucket skips the record read, and the pair leaves as a miss.
  assign record_read = valid_3 & index_read_word[9];
  assign record_read_address = address_hash_3 ^ index_read_word[8:0];

  // KEY COMPARE
  assign hit_5 = valid_5 & record_read_data[201] & (record_read_data[200:162] == slot_key[slot_5]);

  // SLOT STATE
  assign pair_ready = |slot_ready;
  assign take_slot = slot_ready[slot_older] ? slot_older : ~slot_older;

  always_comb begin
    slot_release = 2'b00;
    if (valid_3 && !index_read_word[9]) begin
      slot_release[slot_3] = 1'b1;
    end
    if (valid_5 && !hit_5) begin
      slot_release[slot_5] = 1'b1;
    end
    if (pair_take) begin
      slot_release[take_slot] = 1'b1;
    end
  end

  always_comb begin
    slot_busy_next = slot_busy & ~slot_release;
    if (dispatch) begin
      slot_busy_next[allocate_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_busy <= 2'b00;
      slot_ready <= 2'b00;
      slot_older <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      if (pair_take) begin
        slot_ready[take_slot] <= 1'b0;
      end
      if (hit_5) begin
        slot_ready[slot_5] <= 1'b1;
      end
      if (dispatch) begin
        slot_older <= slot_busy_next[~allocate_slot] ? ~allocate_slot : allocate_slot;
      end else if (!slot_busy_next[slot_older]) begin
        slot_older <= ~slot_older;
      end
    end
  end

  // SLOT DATA
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (dispatch && allocate_slot == 1'(slot)) begin
        slot_request[slot] <= request_data;
        slot_key[slot] <= head_key;
      end
      if (valid_5 && slot_5 == 1'(slot)) begin
        slot_record[slot] <= record_read_data[161:0];
      end
    end
  end

  // PAIR OUTPUT
  // The record is kept as read, so the map read data only meets the key
  // compare. Each slot forms its own sums from its registers, and the slot
  // select comes last, because its wide fan-out is late.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_sum
    for (genvar axis = 0; axis < 3; axis++) begin : g_difference
      logic signed [18:0] wide;

      assign wide = 19'(signed'(slot_request[slot][18*axis+17:18*axis])) - 19'(signed'(slot_record[slot][18*axis+17:18*axis]));
      assign slot_difference[slot][18*axis+17:18*axis] = saturate(wide);
    end

    for (genvar entry = 0; entry < 6; entry++) begin : g_covariance_sum
      logic signed [18:0] wide;

      assign wide = 19'(signed'(slot_request[slot][54+18*entry+17:54+18*entry])) + 19'(signed'(slot_record[slot][54+18*entry+17:54+18*entry]));
      assign slot_covariance_sum[slot][18*entry+17:18*entry] = saturate(wide);
    end
  end

  assign pair_difference = slot_difference[take_slot];
  assign pair_covariance_sum = slot_covariance_sum[take_slot];
  assign pair_covariance = slot_request[take_slot][161:54];
  assign pair_rotated_mean = slot_request[take_slot][215:162];

  assign empty = ~(valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | (|slot_busy));

  // A 19-bit sum is out of range exactly when its top two bits differ
  function automatic logic [17:0] saturate(input logic signed [18:0] value);
    if (value[18] == value[17]) begin
      saturate = value[17:0];
    end else if (value[18]) begin
      saturate = 18'h20000;
    end else begin
      saturate = 18'h1ffff;
    end
  endfunction

endmodule
