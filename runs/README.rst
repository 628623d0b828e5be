Runs
====

Every flow and sign-off run that decided something has a row here, failed
runs too, and a short record of its own in this folder under the same name.
A run is named by its level, revision and change (for example
``lane-base-first-place``), never by a date. Setup slacks are taken at the
slow corner and hold slack at the fast corner. Overflow is the global
router's total, and area is the placed standard-cell area.

+-----+---------------+----------+----------+-----------+----------+-----------+-------------+
| run | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC count | area (um2)  |
+-----+---------------+----------+----------+-----------+----------+-----------+-------------+
