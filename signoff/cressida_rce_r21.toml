# Cressida-RCE sign-off, release 2.1: release 2.0 with the fixes of frame reuse and flush restart, laid out again
include = ["signoff/cressida_rce.limits.toml", "signoff/cressida_rce_r2.limits.toml"]
design = "build/r21/design.json"

# The timing audit reads every port in each mode, which took 42 minutes on the routed block.
patience = 3

# The layout's stage may be named for a check on an earlier stage (-D stage=2_place).
[vars]
stage = "6_final"

# the synthesized netlist of release 2.1's own copy and its layout (make r21-flow)
[files]
synth = "build/r21/flow/syn/cressida_rce.v"
def = "build/r21/flow/pnr/$stage.def"
gds = "build/r21/flow/pnr/6_final.gds"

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

# rule report of the routed block of release 2.1, committed as generated beside those of the earlier releases
[[rebuilt]]
committed = "views/rules_r21.rpt"
built = "build/r21/views/rules.rpt"

# release 2.1's own pin order, the view that chip integration places the block by
[[rebuilt]]
committed = "views/pin_order_r21.csv"
built = "build/r21/views/pin_order.csv"

# the bounds of release 1.1, under the conditions of the specification, section Known limits
[[goal]]
figure = "bench_max_flush_cycles"
max = 50000

# The host stall bound is the one derived in the specification, section Host stall bound, at the conditions, with
# a flush sweep running (1,841 + 309 cycles). It covers every stall that the bench counts, flush phases included.
[[goal]]
figure = "bench_max_host_stall_cycles"
max = 2150

# The faults of releases 1.1 and 1.3, each built through release 2.1's own copy, whose patches follow theirs.
# Release 2.1's fixes apply only after the arbitration patch, so the copy without it also leaves them out. It is the
# RTL of release 1.0 with release 1.3's fix, on which the bench must fail.
[[fault]]
patch = "tests/faults/r21_release10_arbitration.patch"
build = "make r21-source"
fails = "bench"

# Without the lift of the chain hold, the directed case of miss_reads stops the block and the bench's watchdog fires.
[[fault]]
patch = "tests/faults/eco1_chain_hold_no_lift.patch"
build = "make r21-source"
fails = "bench:run/test=miss_reads,seed=6"

# A relocation operation that buys sixteen flush steps instead of twelve must fail the bound on the steps between
# two host reads during a sweep. Release 2.1's bench runs the flush restart case in the same run, after a core reset.
[[fault]]
patch = "tests/faults/eco1_relocation_share.patch"
build = "make r21-source"
fails = "bench:run/test=flush_writes,seed=9,then=flush_restart,rounds=8"

# Release 1.2's RTL, without the fix, reads STATUS bit 4 as 0 and ID as 0x52434501.
[[fault]]
patch = "tests/faults/eco3_release12.patch"
build = "make r21-source"
fails = "bench"

# A copy whose bit ignores the low mark must fail the case with POOL_MARKS.low at 0 and frames left in the free list.
[[fault]]
patch = "tests/faults/eco3_no_low_mark.patch"
build = "make r21-source"
fails = "bench"

# Release 2.1's copy without the frame reuse fix is release 2.0's RTL, on which the queued read of the reuse case
# returns another block's data. The sign-off allows twelve bench runs, so release 2.1's bench runs each new test
# after an earlier one, with a core reset between them.
[[fault]]
patch = "tests/faults/r21_no_frame_reuse_fix.patch"
build = "make r21-source"
fails = "bench:run/test=relocate,seed=10,then=reuse_reads"

# Without the flush restart fix a start at the edge of an admitted step skips a location of the new sweep.
[[fault]]
patch = "tests/faults/r21_no_flush_restart_fix.patch"
build = "make r21-source"
fails = "bench:run/test=flush_writes,seed=9,then=flush_restart,rounds=8"

# Chip integration replaces release 2.0 by release 2.1 in the controller top, which changes no port, pin or outline.
[frozen]
start = "build/r2/flow/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 changes logic inside the block only, so the controller top keeps release 2.0's pins and outline"
