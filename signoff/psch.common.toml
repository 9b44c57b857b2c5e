# MACROS
# Our models replace the word on a write, where the kit's ORs it into the array.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# UNREAD INPUTS
# The interface leaves these bits of the notification and RTT words unused (Interface, Data formats).
[[allow]]
what = "unread_input"
names = ["cn_data[12]", "cn_data[13]", "cn_data[14]", "cn_data[15]", "cn_data[16]", "cn_data[17]",
         "cn_data[18]", "cn_data[19]", "cn_data[20]", "cn_data[21]", "cn_data[22]", "cn_data[23]",
         "cn_data[24]", "cn_data[25]", "cn_data[26]", "cn_data[27]", "cn_data[28]", "cn_data[29]",
         "cn_data[30]", "cn_data[31]", "rtt_data[34]", "rtt_data[35]", "rtt_data[36]", "rtt_data[37]",
         "rtt_data[38]", "rtt_data[39]", "rtt_data[40]", "rtt_data[41]", "rtt_data[42]", "rtt_data[43]",
         "rtt_data[44]", "rtt_data[45]", "rtt_data[46]", "rtt_data[47]"]
reason = "cn_data[31:12] and rtt_data[47:34] are ignored fields of the input words"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/psch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/psch_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/psch_bist.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.5]         # registered on clk like the grant outputs

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]          # a quarter of the 10 ns shift period, the spacing of the group clocks

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.front_request*"]
reason = "register-port request level, synchronised into the core by u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.front_write*", "u_reg_front.front_address*", "u_reg_front.front_wdata*"]
reason = "access held by the front end from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack*"]
reason = "core acknowledge level, synchronised into the front end by u_reg_front.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata*"]
reason = "read data held by the core while its acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
modes = ["func"]
reason = "memory BIST request from the test controller, synchronised by u_mbist.u_mode_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "raw resets enter only their two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers so that the tester drives reset directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement"

# POWER FEED POINTS
# On the M9 straps under the 50 um bump checkerboard, written by make power-sources from the floorplan.
[power]
sources.VDD = [["M9", 30.5, 21.0], ["M9", 30.5, 25.0], ["M9", 30.5, 29.0], ["M9", 30.5, 33.0], ["M9", 30.5, 37.0], ["M9", 40.5, 21.0], ["M9", 40.5, 25.0], ["M9", 40.5, 29.0], ["M9", 40.5, 33.0], ["M9", 40.5, 37.0], ["M9", 130.5, 21.0], ["M9", 130.5, 25.0], ["M9", 130.5, 29.0], ["M9", 130.5, 33.0], ["M9", 130.5, 37.0], ["M9", 140.5, 21.0], ["M9", 140.5, 25.0], ["M9", 140.5, 29.0], ["M9", 140.5, 33.0], ["M9", 140.5, 37.0], ["M9", 80.5, 71.0], ["M9", 80.5, 75.0], ["M9", 80.5, 79.0], ["M9", 80.5, 83.0], ["M9", 80.5, 87.0], ["M9", 90.5, 71.0], ["M9", 90.5, 75.0], ["M9", 90.5, 79.0], ["M9", 90.5, 83.0], ["M9", 90.5, 87.0], ["M9", 180.5, 71.0], ["M9", 180.5, 75.0], ["M9", 180.5, 79.0], ["M9", 180.5, 83.0], ["M9", 180.5, 87.0], ["M9", 190.5, 71.0], ["M9", 190.5, 75.0], ["M9", 190.5, 79.0], ["M9", 190.5, 83.0], ["M9", 190.5, 87.0]]
sources.VSS = [["M9", 75.5, 21.0], ["M9", 75.5, 25.0], ["M9", 75.5, 29.0], ["M9", 75.5, 33.0], ["M9", 75.5, 37.0], ["M9", 85.5, 21.0], ["M9", 85.5, 25.0], ["M9", 85.5, 29.0], ["M9", 85.5, 33.0], ["M9", 85.5, 37.0], ["M9", 175.5, 21.0], ["M9", 175.5, 25.0], ["M9", 175.5, 29.0], ["M9", 175.5, 33.0], ["M9", 175.5, 37.0], ["M9", 185.5, 21.0], ["M9", 185.5, 25.0], ["M9", 185.5, 29.0], ["M9", 185.5, 33.0], ["M9", 185.5, 37.0], ["M9", 25.5, 71.0], ["M9", 25.5, 75.0], ["M9", 25.5, 79.0], ["M9", 25.5, 83.0], ["M9", 25.5, 87.0], ["M9", 35.5, 71.0], ["M9", 35.5, 75.0], ["M9", 35.5, 79.0], ["M9", 35.5, 83.0], ["M9", 35.5, 87.0], ["M9", 125.5, 71.0], ["M9", 125.5, 75.0], ["M9", 125.5, 79.0], ["M9", 125.5, 83.0], ["M9", 125.5, 87.0], ["M9", 135.5, 71.0], ["M9", 135.5, 75.0], ["M9", 135.5, 79.0], ["M9", 135.5, 83.0], ["M9", 135.5, 87.0]]
