include = ["signoff/basslet_deint.limits.toml", "signoff/power.toml"]
design = "design.json"

# Standard-cell Liberty for every corner: the kit's libs.ref release. The
# platform's earlier release is selected with
# -D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib
[vars]
cell_liberty = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$cell_liberty/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$cell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/synth/basslet_deint.v"
odb = "build/final/basslet_deint.odb"
gds = "build/final/basslet_deint.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# The kit's behavioural core, with each access noted for the bench's symbol-buffer checks
model = ["tb/basslet_sram_model.sv"]

# Both reset pins pulsed in test_mode with the clocks stopped at each ring edge of a
# request, then ring_clk alone runs on in test_mode. It counts for the coverage and
# mutants checks, but not at a release.
[[extra_bench]]
top = "basslet_reset_pins_tb"
files = ["tb/basslet_macro_watch.sv", "tb/basslet_reset_pins_tb.sv"]
plusargs = ["+last_stop=7"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins that go only into two-stage synchronizers: the reset synchronizers of their own domain and the level synchronizer through which the other domain reads them"

# Ring to core: a four-phase handshake. The request and acknowledge levels
# cross through two-stage synchronizers; the payload in each direction is held
# by its sender from before the level changes until the level returns, and is
# captured only two cycles after the synchronized level changes (the
# specification's section on the ring node and the bench's reset runs).
[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg"]
modes = ["func"]
reason = "request and acknowledge levels of the ring handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_address[*]_reg", "req_data[*]_reg", "req_seq_reg"]
modes = ["func"]
reason = "request payload, held by the ring half while req is high; the core half captures it two cycles after the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["ack_seq_reg", "ack_error_reg", "ack_data[*]_reg"]
modes = ["func"]
reason = "response payload, held by the core half while ack is high; the ring half captures it when the synchronized ack rises"

# The LLRs take x = r >>> (7-m) with m at most 6, so bit 0 of a received value
# never enters them (specification, section Max-log LLRs). The demapper drops
# it before the shift, so none of the four is registered.
[[allow]]
what = "unread_input"
names = ["feq_i0[0]", "feq_i1[0]", "feq_q0[0]", "feq_q1[0]"]
reason = "the specification's LLRs shift each received value right by at least one bit, so its bit 0 is never used"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL only declares the ports"

# In the functional mode the scan ports carry no data; they keep the core
# ports' budget (the ring chain's ports the ring budget, which is wider)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The functional ports keep their functional budgets in scan shift, where they carry no data;
# the specification gives budgets only for the functional mode
[[timing.port]]
name = "feq_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 50

[[timing.port]]
name = "ldpc_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
