# mcw sign-off settings shared by the base and its metal revisions

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcw_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcw_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcw_mbist.sdc"]

# Macros with own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Scan added after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the scan chain where it changes clock or passes from an ungated to a gated branch"

# Early tdo register
[[timing.offset]]
name = ["u_tap.tdo_out*"]
reason = "tdo leaves on the falling edge of tck with half a period of budget, so its register is clocked about 300 ps ahead of the other TAP port registers, inside the port window"

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports, 30% of the core period in the functional modes and of the shift period in shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# Functional ports in shift, held to their functional budgets
[[timing.port]]
name = "cell_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_pct = [0, 50]

# Workload and supply
[power]
mode = "func"
workload = "test=workload"
# Steady window of the workload run
# The run's set-up and drain carry little traffic, and a macro clocked by access draws its
# Liberty power only in the cycles it is accessed. Averaged over the whole run, the drop would
# be judged below the peak workload that the SRAM figures stand for.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Supply feed points
sources.VDD = [["M9", 23.1775, 12.5375], ["M9", 123.1775, 12.5375], ["M9", 223.1775, 12.5375], ["M9", 73.1775, 62.5375], ["M9", 173.1775, 62.5375], ["M9", 23.1775, 112.5375], ["M9", 123.1775, 112.5375], ["M9", 223.1775, 112.5375], ["M9", 73.1775, 162.5375], ["M9", 173.1775, 162.5375]]
sources.VSS = [["M9", 76.3025, 15.6625], ["M9", 176.3025, 15.6625], ["M9", 26.3025, 65.6625], ["M9", 126.3025, 65.6625], ["M9", 226.3025, 65.6625], ["M9", 76.3025, 115.6625], ["M9", 176.3025, 115.6625], ["M9", 26.3025, 165.6625], ["M9", 126.3025, 165.6625], ["M9", 226.3025, 165.6625]]


# Reserved bits of the release word
[[allow]]
what = "unread_input"
names = ["rel_data[11]", "rel_data[12]", "rel_data[13]", "rel_data[14]", "rel_data[15]", "rel_data[16]", "rel_data[17]", "rel_data[18]", "rel_data[19]", "rel_data[20]", "rel_data[21]", "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "rel_data[29]", "rel_data[30]", "rel_data[31]"]
reason = "bits 31 to 11 of the release word are reserved and ignored, as the interface specification states"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "trst_n"]
reason = "each reset pin enters the two-flop synchronizer of its own clock, and in test mode core_rst_n reaches all three through the reset mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_tap.request", "u_mbist.done", "u_mbist.running"]
reason = "register request and acknowledge, MBIST request and MBIST status are levels, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_address", "u_ring.held_data"]
reason = "the ring holds the request's address and data from before the request rises until the acknowledge, and the core captures them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_status", "u_ring.response_data"]
reason = "the core holds status and read data until the request falls, over a functional core reset too, answers a request left high by a core reset only after 16 core cycles (more than a ring period and the synchronizer), and the ring loads them only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_buf*_hi.fail", "u_buf*_lo.fail", "u_cnt1.fail", "u_cnt2_even.fail", "u_cnt2_odd.fail", "u_l1_hi.fail", "u_l1_lo.fail", "u_l2.fail"]
reason = "fail bits change only at a start and while the March engine runs, since a functional core reset leaves them, and the TAP loads them once, as its synchronized done rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_blank"]
reason = "the core sets the STATUS write flag when it carries the request out and holds it until the next request, over a functional core reset too, and the ring loads its response only after its synchronized acknowledge"
