# ------------------------------------------------------------------------------------------
# variants.py : broken and cover variants of the frame ring models
# ------------------------------------------------------------------------------------------
"""Runs mutated copies of the frame ring models and expects each one to fail.

Specification, section Frame ring, subsection Model checking.  Three kinds of variant are
run.  A finding is a rule that was considered for the design and rejected because the model
fails on it; its counterexample is the one the specification quotes.  A mutant breaks one
rule on purpose so that a named property is seen to fail once.  A cover variant adds an
invariant that claims a situation is unreachable, so its failure shows that the model
reaches the situation.  A variant passes when the verifier exits with an error whose text
holds the expected message; every other outcome (no error, another error, a time-out, a
failed build or an edit that does not apply exactly once) is a failure.
"""

from __future__ import annotations

import argparse
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIMEOUT_S = 300


@dataclass
class Variant:
    """One mutated copy of a configured model and the failure it must show."""

    name: str
    kind: str
    config: str
    expect: str
    edits: list[tuple[str, str]] = field(default_factory=list)
    append: str = ""
    deadlock: str = "stuck"


HOLDER_CLAUSE = ("       exists b: buf_t do buf[b].state != B_FREE & !buf[b].released"
                 " & buf[b].slot = s")
SDR_INVALIDATE = "    if slot[s].state != FREE then\n      slot[s].state := INVALID;"
SDR_REPLAY_DROP = ("  undefine memory;\n  memory.busy := false;\n  undefine host_replay;\n"
                   "  host_replay.state := R_IDLE;\nend;")
PASS_GATES = [("    lane[l].phase = L_OPASS & ready\n", "    lane[l].phase = L_OPASS\n"),
              ("    lane[l].phase = L_DPASS & ready\n", "    lane[l].phase = L_DPASS\n")]

VARIANTS: list[Variant] = [
    # Rules considered and rejected
    Variant("readers_from_job_start", "finding", "ring_message_ring",
            "ownership: every job holds its slot and frame",
            [("    slot[hit].taken := true;\n    slot[hit].held := true;",
              "    slot[hit].taken := true;"),
             ("    buf[b].state := B_RUN;\n",
              "    buf[b].state := B_RUN;\n    slot[buf[b].slot].held := true;\n"),
             ("     (buf[b].state != B_FREE & !buf[b].released) ->",
              "     (buf[b].state = B_RUN & !buf[b].released) ->"),
             ("  (parser.state = P_ALLOC ->", "  (false ->"),
             (HOLDER_CLAUSE + " endexists)", HOLDER_CLAUSE + " endexists | true)"),
             ("  assert early \"unexpected release",
              "  assert early | true \"unexpected release")]),
    Variant("pending_list_never_fails", "finding", "ring_message_ring", "deadlock",
            [("    buf[b].state = B_WAIT & slot[buf[b].slot].state = INVALID\n",
              "    false & buf[b].state = B_WAIT\n")]),
    Variant("pending_list_never_fails_live", "finding", "ring_message_live",
            "liveness property \"deadlock: every job",
            [("    buf[b].state = B_WAIT & slot[buf[b].slot].state = INVALID\n",
              "    false & buf[b].state = B_WAIT\n")], deadlock="off"),
    Variant("release_by_dispatcher_only", "finding", "ring_message_ring",
            "ownership: a held slot has exactly one holder",
            [("      list_record(lane[l].frame, S_OK, lane[l].data);\n"
              "      ring_release(lane[l].slot, lane[l].frame, false);\n",
              "      list_record(lane[l].frame, S_OK, lane[l].data);\n")]),
    Variant("release_by_slot_only", "finding", "ring_message_ring",
            "ownership: every job holds its slot and frame",
            [("    if slot[s].frame = f then\n      slot[s].held := false;",
              "    if true then\n      slot[s].held := false;")]),
    Variant("sdram_reset_spares_writing_slot", "finding", "ring_message_sdram",
            "data: a record from another frame's pixels",
            [(SDR_INVALIDATE,
              "    if slot[s].state = COMMITTED then\n      slot[s].state := INVALID;"),
             ("  NREPLAY:    2;", "  NREPLAY:    0;")]),
    Variant("passes_run_while_sdram_not_ready", "finding", "ring_message_sdram",
            "data: a record from another frame's pixels",
            PASS_GATES + [("  NREPLAY:    2;", "  NREPLAY:    0;")]),
    Variant("replay_kept_over_sdram_reset", "finding", "ring_message_sdram",
            "ownership: every replay reader is counted",
            [(SDR_REPLAY_DROP, "  undefine memory;\n  memory.busy := false;\nend;")]),
    Variant("sdram_reset_keeps_replay_readers", "finding", "ring_message_sdram",
            "order: replay done for another slot",
            [("  undefine queue;\n  queued := 0;\n  undefine memory;",
              "  undefine memory;")]),
    Variant("dispatch_before_commit", "finding", "ring_message_ring",
            "ownership: a slot being written has no reader",
            [("    buf[b].state = B_WAIT & slot[buf[b].slot].state = COMMITTED & lane_free(l)",
              "    buf[b].state = B_WAIT & slot[buf[b].slot].state != INVALID & lane_free(l)")]),
    Variant("writer_ignores_replay_reader", "finding", "ring_message_ring",
            "ownership: a slot being written has no reader",
            [("  return !slot[s].held & !replay_reader(s);", "  return !slot[s].held;")]),

    # Deliberately broken rules, one a property
    Variant("pass_overlaps_writer", "mutant", "ring_message_ring",
            "ownership: no pass reads a slot the writer is filling",
            [("    buf[b].state = B_WAIT & slot[buf[b].slot].state = COMMITTED & lane_free(l)",
              "    buf[b].state = B_WAIT & slot[buf[b].slot].state != INVALID & lane_free(l)"),
             ("    slot[s].state = WRITING ->\n      (!replay_reader(s) &",
              "    false ->\n      (!replay_reader(s) &")]),
    Variant("release_keeps_hold", "mutant", "ring_message_ring",
            "ownership: a held slot has exactly one holder",
            [("      slot[s].held := false;\n      return;", "      return;")]),
    Variant("replay_reader_not_counted", "mutant", "ring_message_ring",
            "ownership: every replay reader is counted",
            [("    queue[queued] := hit;\n    queued := queued + 1;\n", "")]),
    Variant("frame_end_lost", "mutant", "ring_message_ring",
            "ownership: a slot being written has its writer",
            [("rule \"frame fails\"\n  entries > 0 & entry[0].outcome = OPEN\n==>\nbegin\n"
              "  entry[0].outcome := ABORT;",
              "rule \"frame fails\"\n  entries > 0 & entry[0].outcome = OPEN\n==>\nbegin\n"
              "  entry_pop();")]),
    Variant("grant_ignores_reader", "mutant", "ring_message_ring",
            "ownership: a slot with a reader is reused",
            [("  return (slot[s].state = FREE | slot[s].state = INVALID) & unread(s);",
              "  return slot[s].state = FREE | slot[s].state = INVALID;")]),
    Variant("frame_number_repeated", "mutant", "ring_message_ring", "order: frame numbers increase",
            [("    assign.stale := false;\n    trig := trig + 1;\n  end;\nend;",
              "    assign.stale := false;\n  end;\nend;")]),
    Variant("frame_number_repeated_unchecked", "mutant", "ring_message_ring",
            "ownership: two live slots hold one frame",
            [("    assign.stale := false;\n    trig := trig + 1;\n  end;\nend;",
              "    assign.stale := false;\n  end;\nend;"),
             ("      assert slot[t].frame < f \"order: frame numbers increase\";",
              "      assert slot[t].frame <= f \"order: frame numbers increase\";")]),
    Variant("sdram_reset_spares_committed_replay", "mutant", "ring_message_sdram",
            "data: a replay of another frame's pixels",
            [(SDR_INVALIDATE,
              "    if slot[s].state = WRITING then\n      slot[s].state := INVALID;"),
             ("  NLIST:      3;", "  NLIST:      0;")]),
    Variant("zombie_records_sent", "mutant", "ring_message_ring",
            "order: records without an open list",
            [("      ring_release(lane[l].slot, lane[l].frame, false);\n"
              "      buf[b].released := true;",
              "      list_record(lane[l].frame, S_OK, lane[l].data);\n"
              "      ring_release(lane[l].slot, lane[l].frame, false);\n"
              "      buf[b].released := true;")]),
    Variant("duplicate_for_writing_frame", "mutant", "ring_message_ring",
            "order: duplicate status for a frame never taken",
            [("  elsif slot[hit].taken then", "  elsif slot[hit].state = WRITING then")]),
    Variant("taken_bit_ignored", "mutant", "ring_message_ring",
            "order: a second list accepted for one frame",
            [("  elsif slot[hit].taken then", "  elsif false then")]),
    Variant("replay_queue_last_in_first_out", "mutant", "ring_message_sdram",
            "order: replay done for another slot",
            [("  assert queue[0] = memory.slot", "  assert queue[queued - 1] = memory.slot"),
             ("    if i + 1 < queued then\n      queue[i] := queue[i+1];",
              "    if i + 1 < queued then\n      queue[i] := queue[i];"),
             ("  NLIST:      3;", "  NLIST:      0;")]),
    Variant("frame_end_after_reset_trusted", "mutant", "ring_message_sdram",
            "unexpected frame end for a slot not being written",
            [("      entry[i].disturbed := true;\n      if entry[i].outcome = OPEN then\n"
              "        entry[i].outcome := ABORT;\n      end;\n", ""),
             ("  NREPLAY:    2;", "  NREPLAY:    0;")]),
    Variant("scan_release_not_early", "mutant", "ring_message_ring",
            "unexpected release of a slot not held by the job",
            [("    ring_release(buf[b].slot, buf[b].frame, buf[b].released);",
              "    ring_release(buf[b].slot, buf[b].frame, false);")]),
    Variant("lane_reset_requeues_job", "mutant", "ring_message_ring", "unexpected D pass done",
            [("        buf[b].state := B_ABORT;\n        buf[b].in_lane := true;",
              "        buf[b].state := B_WAIT;\n        buf[b].in_lane := true;")]),
    Variant("memory_replay_survives_reset", "mutant", "ring_message_sdram",
            "unexpected replay done",
            [(SDR_REPLAY_DROP, "  undefine host_replay;\n  host_replay.state := R_IDLE;\nend;"),
             ("  NLIST:      3;", "  NLIST:      0;"),
             ("  (memory.busy ->\n", "  (false ->\n"),
             ("       !(memory.busy & memory.slot = s) &\n", ""),
             ("    (!(memory.busy & memory.slot = entry[0].slot) &\n", "    (")]),

    # Pipeline of the ring manager
    Variant("no_stall_after_trigger", "mutant", "ring_pipeline", "pipeline: stale frame comparison",
            [("  if ld_event = E_NONE & event != E_TRIGGER then", "  if ld_event = E_NONE then")]),
    Variant("events_back_to_back", "mutant", "ring_pipeline",
            "pipeline: table differs from the shadow at a decide cycle",
            [("  if ld_event = E_NONE & event != E_TRIGGER then", "  if event != E_TRIGGER then")]),
    Variant("ready_override_before_apply", "mutant", "ring_pipeline",
            "pipeline: table differs from the shadow",
            [("      if rtl.state[s] != FREE then rtl.state[s] := INVALID; end;\n"
              "      rtl.replay[s] := 0;",
              "      if before.state[s] != FREE then rtl.state[s] := INVALID; end;\n"
              "      rtl.replay[s] := 0;")]),
    Variant("cover_list_fails_while_decided", "cover", "ring_pipeline",
            "cover: a list is accepted in the cycle its frame fails",
            append="  !(pending & exists s: slot_t do\n"
                   "    apply.take[s] & rtl.state[s] = INVALID endexists);"),
    Variant("cover_stall_after_trigger", "cover", "ring_pipeline",
            "cover: a request waits while a trigger is decided",
            append="  !(event = E_TRIGGER & ld_event = E_NONE &\n"
                   "    (query_valid | free_valid | replay_valid));"),

    # Situations the model must reach
    Variant("cover_job_reaches_d_pass", "cover", "ring_message_ring",
            "cover: a job reaches its D pass",
            append="  !exists l: lane_t do\n"
                   "    lane[l].phase = L_DPASS & buf[lane[l].buf].state = B_RUN\n"
                   "  endexists;"),
    Variant("cover_start_denied", "cover", "ring_message_ring",
            "cover: every slot has a reader at a trigger",
            append="  !(trig < NFRAME & ready & !assign.valid &\n"
                   "    !(exists s: slot_t do eligible(s) endexists));"),
    Variant("cover_committed_slot_reused", "cover", "ring_message_ring",
            "cover: a committed slot is reused",
            append="  !(assign.valid & assign.store & sdram[assign.slot] != NFRAME);"),
    Variant("cover_list_waits_for_commit", "cover", "ring_message_ring",
            "cover: a list waits for its frame's commit",
            append="  !exists b: buf_t do\n"
                   "    buf[b].state = B_WAIT & slot[buf[b].slot].state = WRITING\n"
                   "  endexists;"),
    Variant("cover_pending_list_fails", "cover", "ring_message_ring",
            "cover: a waiting list loses its frame",
            append="  !exists b: buf_t do\n"
                   "    buf[b].state = B_WAIT & slot[buf[b].slot].state = INVALID\n"
                   "  endexists;"),
    Variant("cover_duplicate_list", "cover", "ring_message_ring", "cover: a duplicate list arrives",
            append="  !(host.kind = H_LIST &\n"
                   "    exists s: slot_t do\n"
                   "      live(s) & slot[s].frame = host.frame & slot[s].taken\n"
                   "    endexists);"),
    Variant("cover_zombie_release", "cover", "ring_message_ring",
            "cover: an aborted job's D pass done releases its slot",
            append="  !exists b: buf_t do buf[b].state = B_ABORT & buf[b].released endexists;"),
    Variant("cover_two_replays", "cover", "ring_message_sdram", "cover: two replay readers at once",
            append="  queued < 2;"),
    Variant("cover_replay_completes", "cover", "ring_message_ring", "cover: a replay completes",
            append="  !(memory.busy & sdram[memory.slot] = memory.frame &\n"
                   "    memory.data = memory.frame);"),
    Variant("cover_sdram_reset_mid_job", "cover", "ring_message_sdram",
            "cover: an SDRAM reset hits a running job",
            append="  !(!ready & exists l: lane_t do lane[l].phase = L_DPASS endexists);"),
    Variant("cover_stale_assignment_written", "cover", "ring_message_sdram",
            "cover: an assignment from before an SDRAM reset is written",
            append="  !(entries > 0 & entry[0].store & entry[0].disturbed & entry[0].written);"),
]


def apply_edits(text: str, edits: list[tuple[str, str]]) -> str:
    """Apply exact text edits, each of which must match exactly once."""
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"edit matches {count} times: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    return text


def mutated_text(variant: Variant, work: Path) -> str:
    """Return the configured model with the variant's edits and cover invariant."""
    text = (work / f"{variant.config}.m").read_text()
    text = apply_edits(text, variant.edits)
    if variant.append:
        text += f"\ninvariant \"{variant.expect}\"\n{variant.append}\n"
    return text


def build_and_run(model: Path, deadlock: str) -> tuple[int, str]:
    """Generate, compile and run one verifier; return its exit code and output.

    A search that stops at its first error runs on one thread, so that the error it finds does
    not depend on thread timing. The liveness runs explore the whole space and use two.
    """
    csource = model.with_suffix(".c")
    binary = model.with_suffix("")
    threads = "2" if deadlock == "off" else "1"
    subprocess.run(["rumur", "--deadlock-detection", deadlock, "--threads", threads,
                    "--colour", "off", "--output", str(csource), str(model)],
                   check=True, capture_output=True, text=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(csource), "-lpthread"],
                   check=True, capture_output=True, text=True)
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return -1, "time-out"
    return run.returncode, run.stdout + run.stderr


def run_variant(variant: Variant, work: Path) -> tuple[bool, str]:
    """Build the mutated copy of one variant and judge its outcome."""
    try:
        text = mutated_text(variant, work)
    except (ValueError, OSError) as error:
        return False, str(error)
    model = work / "variants" / f"{variant.name}.m"
    model.parent.mkdir(parents=True, exist_ok=True)
    model.write_text(text)
    try:
        code, output = build_and_run(model, variant.deadlock)
    except subprocess.CalledProcessError as error:
        return False, f"build failed: {error.stderr.strip()[:300]}"
    model.with_suffix(".log").write_text(output)
    if code == -1:
        return False, "time-out"
    if code == 0:
        return False, "no error found"
    lines = output.splitlines()
    first = "no error trace"
    for index, line in enumerate(lines):
        if "error trace for the error" in line:
            following = [text.strip() for text in lines[index + 1:] if text.strip()]
            first = following[0] if following else first
            break
        if "violated" in line:
            first = line.strip()
            break
    if variant.expect not in output:
        return False, f"failed otherwise: {first}"
    return True, first


def main() -> int:
    """Run the selected variants and print one line per failed check and a summary."""
    parser = argparse.ArgumentParser(description="Broken and cover variants of the ring models")
    parser.add_argument("--work", type=Path, default=None,
                        help="build folder holding the configured models")
    parser.add_argument("--only", nargs="*", default=None, help="variant names")
    parser.add_argument("--list", action="store_true", help="list the variants")
    args = parser.parse_args()
    if args.list:
        for variant in VARIANTS:
            print(f"{variant.kind:8s} {variant.name:36s} {variant.expect}")
        return 0
    if args.work is None:
        parser.error("--work is required")
    selected = [v for v in VARIANTS if args.only is None or v.name in args.only]
    if args.only is not None and len(selected) != len(args.only):
        print("FAIL unknown variant name")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for variant in selected:
        ok, detail = run_variant(variant, args.work)
        if ok:
            passed += 1
            print(f"ok   {variant.kind:8s} {variant.name}: {detail}")
        else:
            failed += 1
            print(f"FAIL {variant.kind:8s} {variant.name}: {detail}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
