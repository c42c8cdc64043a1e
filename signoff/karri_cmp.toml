include = "signoff/karri_cmp.limits.toml"
# Two speed grades of one routed database: the 120 MHz configuration karri_cmp
# (grade empty) and the 140 MHz variant karri_cmp-140 (-D grade=-140), which
# differ only in the core clock's period of the func mode and the bench's
name = "karri_cmp$grade"
design = "design$grade.json"
patience = 4

[vars]
grade = ""
work = "build/flow/results/ihp-sg13g2/karri_cmp/base"
final = "build/flow/results/ihp-sg13g2/karri_cmp/base"
workload = "test=workload"

[files]
synth = "$work/1_2_yosys.v"
# The flow's final routed database and its GDS, unless -D final names another
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Frame start errors on every lane, with the sticky bit cleared between
# pixels of one run without sof
[[extra_bench]]
top = "karri_cmp_sof_tb"
files = ["tb/karri_ring_host.sv", "tests/bench/karri_cmp_sof_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=missing"]

# Modes: scan_en and test_mode held by case analysis in each
[[mode]]
name = "func"
sdc = ["constraints/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Data transition and fanout limits that the SDC sets
[timing]
max_slew_ns = 0.8
max_fanout = 8

# Clock drivers
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

# Scan ports: a fifth of their clock's period on each side, in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Functional ports in the test modes keep their functional budgets
[[timing.port]]
name = "pix*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "out_ready"
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

# Every other port: the driver and load that the specification assumes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Clock-domain crossings

# In test mode each reset follows its pin straight to the flops of both domains
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode the resets bypass their synchronizers, and the tester holds both pins static through a capture"

[[crossing]]
scheme = "synchroniser"
from = ["config_regs_inst.ack_toggle", "ring_node_inst.req_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["config_regs_inst.ack_rdata", "config_regs_inst.ack_status"]
reason = "status and read data are held by the core until the next request, and the ring node reads them only after the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "qualified"
from = ["ring_node_inst.req_addr", "ring_node_inst.req_wdata", "ring_node_inst.req_write"]
reason = "address, direction and write data are held by the ring node while its request is pending, and the core decodes them only after the synchronized request toggle changes"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the power grid and are stitched into sixteen chains after global placement"

# Average over the window that the run prints, the idle spell in the idle run and the whole run otherwise
[power]
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The reset X check fails when one output register loses its reset
[[fault]]
patch = "tests/faults/xprop_lost_reset.patch"
command = "make xprop"
says = "FAIL  out_last"

# The reset X check fails when the packer's frame counter loses its reset
[[fault]]
patch = "tests/faults/xprop_frame_number.patch"
command = "make xprop"
says = "FAIL  out_data"

# The frame start error bench fails when every pixel of a run without sof
# sets the sticky sof-error bit again
[[fault]]
patch = "tests/faults/framer_missing_sof.patch"
command = "make sof-bench"
says = "STATUS later in the same run: expected"
