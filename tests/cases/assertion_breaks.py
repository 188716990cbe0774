# Designs that break the rules behind the RTL's assertions

# Copies the RTL into a folder with one rule broken by hand, for the testbench to run on. The assertion that
# checks the rule must then fire. With --list each case is printed with the bench run that reaches it, as
# CASE:RUN. With a case the copy's files are printed, and the place of the assertion that must fire is written
# to expected.txt.

import argparse
import pathlib
import sys

# case: file, text, replacement, bench run, text of the assertion that must fire, and its file where another
CASES = {
    "front_queue_fills": (
        "rce_cmd_arbiter.sv",
        "front_cmd_room <= front_count_next <= 5'(FRONT_DEPTH - FRONT_ROOM);",
        "front_cmd_room <= 1'b1;",
        "+test=stalls",
        "front_below_full: assert property"),
    "log_read_wraps_late": (
        "rce_commit.sv",
        "log_read_index <= (log_read_index == 3'(LOG_DEPTH - 1)) ? 3'd0 : log_read_index + 3'd1;",
        "log_read_index <= log_read_index + 3'd1;",
        "+test=directed",
        "assert (!(log_pop && log_read_index >= LOG_DEPTH));"),
    "first_index_past_end": (
        "rce_replay_store.sv",
        "first_index <= first_slot;",
        "first_index <= first_slot | 3'd6;",
        "+test=miss",
        "assert (!(first_valid && first_index >= SLOTS));"),
    "issue_slot_past_end": (
        "rce_replay_store.sv",
        "lowest_found = 1'b1;\n                lowest_slot = 3'(i);",
        "lowest_found = 1'b1;\n                lowest_slot = 3'(i) | 3'd6;",
        "+test=miss",
        "assert (!(lowest_found && issue_slot >= SLOTS));"),
    "p2_slot_past_end": (
        "rce_front.sv",
        "p2_slot <= p1_slot;",
        "p2_slot <= p1_slot | 6'd48;",
        "+test=directed",
        "assert (!(p2_valid && p2_slot >= LOCK_ENTRIES));"),
    "lock_job_past_end": (
        "rce_repack.sv",
        "lock_job <= locking_pick;",
        "lock_job <= locking_pick | 3'd6;",
        "+test=relocate",
        "lock_job_range: assert property"),
    "commit_pick_past_end": (
        "rce_repack.sv",
        "commit_pick <= commit_pick_next;",
        "commit_pick <= commit_pick_next | 6'd48;",
        "+test=relocate",
        "commit_pick_range: assert property"),
    "op_slot_past_end": (
        "rce_repack.sv",
        "assign op_slot_next = commit_go ? commit_pick : lock_slot;",
        "assign op_slot_next = commit_go ? commit_pick : (lock_slot | 6'd48);",
        "+test=relocate",
        "op_slot_range: assert property"),
    "receive_slot_past_end": (
        "rce_repack.sv",
        "assign receive_slot = block_slot[SLOT_BITS-1:0];",
        "assign receive_slot = block_slot[SLOT_BITS-1:0] | 6'd48;",
        "+test=relocate",
        "receive_slot_range: assert property"),
    "last_entry_first": (
        "rce_write_buffer.sv",
        "        for (int i = 0; i < ENTRIES; i++) begin\n            if (!entry_valid[i] && !free_found) begin",
        "        for (int i = ENTRIES - 1; i >= 0; i--) begin\n            if (!entry_valid[i] && !free_found) begin",
        "+test=ordering",
        "assert (!(entry_valid[ENTRIES - 1] && p2_valid));"),
    "entry_valid_without_write": (
        "rce_write_buffer.sv",
        "                end else if (entry_valid[i] && !entry_pending[i]) begin",
        "                end else if (!entry_valid[i] && p2_valid) begin\n                    entry_valid[i] <= 1'b1;\n"
        "                end else if (entry_valid[i] && !entry_pending[i]) begin",
        "+test=ordering",
        "entry_written: assert property"),
    "flush_step_skipped": (
        "rce_front.sv",
        "flush_issued <= flush_issued + 12'd1;",
        "flush_issued <= flush_issued + 12'd1 + {11'd0, flush_issued == 12'd5};",
        "+test=directed",
        "assert (!(flush_resolved && flush_visited[{p3_block[9:1], p3_frame[1:0]}]));"),
    "first_valid_without_load": (
        "rce_replay_store.sv",
        "        end else if (first_set) begin\n            first_valid <= 1'b1;",
        "        end else if (first_set || (issue_take && !first_valid)) begin\n            first_valid <= 1'b1;",
        "+test=miss",
        "first_loaded: assert property"),
    "commit_release_of_any_operation": (
        "rce_commit.sv",
        "assign lock_release = (is_lock & ~lock_ok) | is_commit;",
        "assign lock_release = (is_lock & ~lock_ok) | is_commit | p3_valid;",
        "+test=pool",
        "commit_slot_released: assert property",
        "rce_front.sv"),
    "commits_counted_by_eight": (
        "rce_repack.sv",
        "commits_outstanding + {{SLOT_BITS{1'b0}}, commit_go}",
        "commits_outstanding + {{(SLOT_BITS-3){1'b0}}, commit_go, 3'd0}",
        "+test=relocate",
        "commits_bound: assert property"),
    "lookups_past_room": (
        "rce_repack.sv",
        "< 4'(LOOKUP_DEPTH);",
        "< 4'(LOOKUP_DEPTH + 2);",
        "+test=relocate",
        "lookup_bound: assert property"),
    "pool_pop_above_top": (
        "rce_frame_alloc.sv",
        "bank_count[bank][7:0] : bank_count[bank][7:0] - 8'd1;",
        "bank_count[bank][7:0] : bank_count[bank][7:0];",
        "+test=pool",
        "assert (!(bank_read[bank] && !pool_live[bank][bank_address[bank]]));"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--list", action="store_true", help="print each case and its bench run")
parser.add_argument("case", nargs="?")
parser.add_argument("folder", nargs="?")
parser.add_argument("files", nargs="*")
arguments = parser.parse_args()

if arguments.list:
    for name, (_, _, _, run, *_) in CASES.items():
        print(f"{name}:{run}")
    sys.exit(0)
if arguments.case not in CASES or not arguments.folder or not arguments.files:
    sys.exit(f"assertion_breaks: give --list, or a case of {' '.join(CASES)}, a folder and the RTL files")

file, text, replacement, run, assertion, *other = CASES[arguments.case]
assertion_file = other[0] if other else file
folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
found = set()
for name in arguments.files:
    source = pathlib.Path(name)
    content = source.read_text()
    target = folder / source.name
    if source.name == file:
        if content.count(text) != 1:
            sys.exit(f"assertion_breaks: {arguments.case}: the text to change is not in {source} once")
        content = content.replace(text, replacement)
        found.add(file)
    if source.name == assertion_file:
        if content.count(assertion) != 1:
            sys.exit(f"assertion_breaks: {arguments.case}: the assertion is not in {source} once")
        line = content[:content.index(assertion)].count("\n") + 1
        (folder / "expected.txt").write_text(f"{target.resolve()}:{line}\n")
        found.add(assertion_file)
    target.write_text(content)
    print(target)
if found != {file, assertion_file}:
    sys.exit(f"assertion_breaks: {file} or {assertion_file} is not among the files")
