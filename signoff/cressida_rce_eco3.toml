# Cressida-RCE sign-off, release 1.3: the metal-only fix of STATUS.no_refill on the spare cells of release 1.2
include = "signoff/cressida_rce.limits.toml"
design = "build/eco3/design.json"

# The timing audit reads every port in each mode, which took 42 minutes on the routed block.
patience = 3

# the synthesized netlist of the new RTL, which the metal-only change follows, and its layout (make eco3-flow)
[files]
synth = "build/eco3/flow/syn/cressida_rce.v"
def = "build/eco3/flow/pnr/6_final.def"
gds = "build/eco3/flow/pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's models OR each write into the old word and drive X after an idle cycle, so the project's models serve.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, and the RTL ties scan_out low"

# reset pins
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "in test mode each reset pin drives its domain's reset directly, so the tester controls it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin enters its own two-flop reset synchronizer"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_request*"]
reason = "the ring node's request, synchronized in the core clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_acknowledge*"]
reason = "the acknowledge of the register access, synchronized in the ring clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage_n*"]
reason = "the synchronized core reset, synchronized again in the ring clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write*", "u_ring_node.reg_address*"]
reason = "access fields held by the ring node from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_read_data*"]
reason = "read data held by the registers while the acknowledge is high, taken only once the acknowledge is seen"

# static pins
[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node number is strapped and does not change while the ring runs"

# unread pins
[[allow]]
what = "unread_input"
names = ["east_rdata_tag[8]", "east_rdata_tag[9]", "east_rdata_tag[10]"]
reason = "DRAM tag bits 10 to 8 carry no information for any destination"

# rule report of the routed block of release 1.3, committed as generated beside those of the earlier releases
[[rebuilt]]
committed = "views/rules_eco3.rpt"
built = "build/eco3/views/rules.rpt"

# the bounds of release 1.1, under the conditions of the specification, section Known limits
[[goal]]
figure = "bench_max_flush_cycles"
max = 50000

# The host stall bound is the one derived in the specification, section Host stall bound, at the conditions, with
# a flush sweep running (1,841 + 309 cycles). It covers every stall that the bench counts, flush phases included. The
# first aim of 256 cycles cannot hold with release 1.0's lookup rate when the fabric returns reads in any order.
[[goal]]
figure = "bench_max_host_stall_cycles"
max = 2150

# Release 1.2's RTL, without the fix, reads STATUS bit 4 as 0 and ID as 0x52434501.
[[fault]]
patch = "tests/faults/eco3_release12.patch"
build = "make eco3-source"
fails = "bench"

# A copy whose bit ignores the low mark must fail the case with POOL_MARKS.low at 0 and frames left in the free list.
[[fault]]
patch = "tests/faults/eco3_no_low_mark.patch"
build = "make eco3-source"
fails = "bench"

# Release 1.3 changes metal and vias only: the cells of release 1.2, fill included, stay in their places.
[frozen]
start = "build/eco2/flow/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the fix is made in metal on the spare cells of release 1.2, so only metal and via masks change"
