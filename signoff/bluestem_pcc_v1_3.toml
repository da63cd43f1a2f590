include = "signoff/bluestem_pcc.limits.toml"
design = "eco/v1_3/design.json"

# the build folder of the ECO to judge, and of the release 1.2 database that it starts from
[vars]
run = "bluestem_pcc_v1_3"
start = "bluestem_pcc_v1_2"

# standard cells on the installed kit's own views (revision 0.1.4), through links that make writes into
# the build folder
[[corner]]
name = "slow_1p08V_125C"
lib = "build/$run/kit_views/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/$run/kit_views/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/$run/kit_views/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/$run/1_synth.v"
odb = "build/$run/9_final.odb"
gds = "build/$run/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan flops, their enable and the chain ports are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run on the placed database"

# resets, each released through a two-stage synchronizer in every domain it clears
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_i_n", "rst_lane_q_n", "rst_tx_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through their synchronizers"

# lane elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["lane_i.write_gray", "lane_q.write_gray", "lane_i.read_gray", "lane_q.read_gray"]
reason = "6-bit Gray pointers of the lane elastic buffers"

[[crossing]]
scheme = "qualified"
from = ["lane_i.buffer*", "lane_q.buffer*"]
reason = "buffer words are read only behind the synchronized write pointer"

# reference window. The top bit of a Gray count equals the binary count's, so synthesis
# merges word_gray[11] into word_count[11], and that flop launches the top bit.
[[crossing]]
scheme = "synchroniser"
from = ["ref_window.word_gray", "ref_window.word_count[11]"]
reason = "12-bit Gray word pointer of the reference writer"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.request_toggle", "regs.ack_toggle"]
reason = "request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["ring_node.request_addr", "ring_node.request_data", "ring_node.request_write", "regs.ack_data"]
reason = "held while the toggle crosses"

# coverage exclusions
[[coverage.exclude]]
module = "pcc_carrier_loop"
text = ["detector <= detector_shifted > SAMPLE_MAX", "detector_shifted < SAMPLE_MIN"]
reason = "The detector is (im z' re b - re z' im b) >>> 8 with 16-bit parts of z' and point parts of at most 104, so its magnitude is at most 2 x 32768 x 104 / 256 = 26,624 and neither saturation arm can be reached."

# the ECO against release 1.2's final database
[frozen]
start = "build/$start/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["ref_window.fetch_error*", "_250956_", "_250964_", "_250976_", "_250978_", "_250980_",
    "_250984_", "_250986_", "_281956_", "_281959_", "_316724_", "_316726_", "_316760_", "_316762_",
    "_317236_", "_317238_", "_317240_", "_317243_", "_317245_", "v1_2._0859_", "v1_2._0861_", "v1_2._0863_",
    "v1_2._0865_", "v1_2._0876_", "v1_2._0889_", "v1_2._0893_", "v1_2._0921_", "v1_2._0950_", "v1_2._1261_",
    "v1_2._1266_", "v1_2._1269_", "v1_2._1372_", "v1_2._1373_", "v1_2._1374_", "v1_2._1375_", "v1_2._1376_",
    "v1_2._1377_", "v1_2._1378_", "v1_2._1379_", "v1_2._1380_", "v1_2._1381_", "v1_2._1382_", "v1_2._1383_",
    "v1_2._1384_", "v1_2._1385_", "v1_2._1386_", "v1_2._1387_", "v1_2._1388_", "v1_2._1389_", "v1_2._1390_",
    "v1_2._1391_", "v1_2._1392_", "v1_2._1394_", "v1_2._1395_", "v1_2._1396_", "v1_2._1397_", "v1_2._1398_",
    "v1_2._1399_", "v1_2._1400_", "v1_2._1401_"]
reason = "the 59 cells of release 1.2 that fed only the changed registers (the ring parser's frame and discard bits, the run state, the reference error flag and the lock state) are removed and the new cones placed in free sites; the fetch guard's flip-flop is a new sink of the core clock tree"

# what the ECO may change
# Bounds set from the dev patch of release 1.3 before the first full run: 403 cells of the new cones and
# one flip-flop, with room for the repair's buffers on the kit's views and for diodes.
[[goal]]
figure = "cells_added"
max = 900

# the released cells of the changed cones, with room for a different mapping
[[goal]]
figure = "cells_removed"
max = 600

# sizing on the kit's views, each resized cell fitting at its own origin
[[goal]]
figure = "cells_resized"
max = 400

# no released cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the nets of the new cones and of the repair rounds, with release 1.2's measured share of untouched
# neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 4000

# committed hand-off views of release 1.3 against the ones that make builds from the ECO database
[[rebuilt]]
committed = "views/v1_3/bluestem_pcc.lef"
built = "build/$run/views/bluestem_pcc.lef"

[[rebuilt]]
committed = "views/v1_3/bluestem_pcc_slow.lib"
built = "build/$run/views/bluestem_pcc_slow.lib"

[[rebuilt]]
committed = "views/v1_3/bluestem_pcc_typ.lib"
built = "build/$run/views/bluestem_pcc_typ.lib"

[[rebuilt]]
committed = "views/v1_3/bluestem_pcc_fast.lib"
built = "build/$run/views/bluestem_pcc_fast.lib"
