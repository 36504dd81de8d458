# ------------------------------------------------------------------------------------------------
# mutants.py : planted faults that the host link testbench must catch
# ------------------------------------------------------------------------------------------------
"""Runs tb/host_link/run.sh on copies of the RTL, each with one planted fault, and on one
corrupted vector file, and expects every run to fail. A first run on an unchanged copy must
pass, since a testbench that already fails would catch every mutant.

Usage::

    python3 tb/host_link/mutants.py [--jobs N] [NAME ...]

Prints one line per mutant and closes with 'N passed, N failed'; a mutant passes when the
testbench fails on it. A mutant whose text is not found exactly once in its file fails too, and
so does the unchanged run ("unmutated") when the testbench fails on it. Naming mutants skips
the unchanged run unless "unmutated" is named too. --jobs N runs N testbenches side by side
(default 2). MUTANTS_RTL (default rtl) names the RTL that is copied and MUTANTS_OUT (default
build/host/mutants) the build folder.
"""

from __future__ import annotations

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / os.environ.get("MUTANTS_RTL", "rtl")
BUILD = ROOT / os.environ.get("MUTANTS_OUT", "build/host/mutants")

# name: (file, original text, planted text)
MUTANTS: dict[str, tuple[str, str, str]] = {
    "outbound_writes_before_ready": (
        "host_link.sv",
        "assign outbound_take  = outbound_room_q && outbound_ready;",
        "assign outbound_take  = outbound_room_q;"),
    "over_limit_off_by_one": (
        "list_parser.sv",
        "over_limit_q    <= (index_q >= 16'(KEYPOINTS_MAX));",
        "over_limit_q    <= (index_q > 16'(KEYPOINTS_MAX));"),
    "scan_ignores_marks": (
        "dispatcher.sv",
        "if (scan_entry_i.check == 3'd0 && !scan_mark_i) begin",
        "if (scan_entry_i.check == 3'd0) begin"),
    "refused_write_not_resent": (
        "ft_phy.sv",
        "assign send_base     = write_refused ? ack_q : send_q;",
        "assign send_base     = send_q;"),
    "stage_not_flushed": (
        "dispatcher.sv",
        ".flush_i        (lane_reset_i[l]),",
        ".flush_i        (1'b0),"),
    "scale_limit_shifted": (
        "list_parser.sv",
        "scale_bad_q <= (word_i.data[7:0] < SCALE_CODE_MIN)",
        "scale_bad_q <= (word_i.data[7:0] <= SCALE_CODE_MIN)"),
    "finished_job_answered_again": (
        "dispatcher.sv",
        "finished_q[b] <= list_done_seen_q[b] || list_done_now[b];",
        "finished_q[b] <= 1'b0;"),
    "bus_turnaround_short": (
        "ft_phy.sv",
        "BUS_CLOSE:      state_d = BUS_CLOSE_WAIT;",
        "BUS_CLOSE:      state_d = BUS_DRIVE;"),
    "late_list_done_unmarked": (
        "dispatcher.sv",
        "if (state_q[b] == BUFFER_ABORTING && list_done_now[b]) finished_q[b] <= 1'b1;",
        "if (1'b0) finished_q[b] <= 1'b1;"),
    "offer_ignores_slot_flag": (
        "dispatcher.sv",
        "& {LANES{offer_committed && !(|accept) && !failing[offer_buffer_q]}};",
        "& {LANES{!(|accept) && !failing[offer_buffer_q]}};"),
    "list_entry_early": (
        "list_buffers.sv",
        "if (lane_read_q[1][0]) lane_entry_o[0] <= any_b;",
        "if (lane_read_q[0][0]) lane_entry_o[0] <= any_b;"),
    "aborting_job_unmatched": (
        "dispatcher.sv",
        "|| (state_q[b] == BUFFER_ABORTING && in_lane_q[b]))",
        "|| 1'b0)"),
    "lookup_kept_over_new_job": (
        "dispatcher.sv",
        "look_valid_q  <= !(job_take && job_i.list_buffer == look_q);",
        "look_valid_q  <= 1'b1;"),
    "offer_valid_twice": (
        "dispatcher.sv",
        "offer_valid_q <= offer_q & ~lane_reset_i & ~blocked_q & ~offer_valid_q",
        "offer_valid_q <= offer_q & ~lane_reset_i & ~blocked_q"),
    "take_before_lane_reset_kept": (
        "dispatcher.sv",
        "          if (accept[l]) begin",
        "          if (1'b0) begin"),
    "replay_kept_over_sdram_reset": (
        "host_replay.sv",
        "assign cancel_o       = !sdram_ready_i;",
        "assign cancel_o       = 1'b0;"),
    "cancelled_replay_unanswered": (
        "host_replay.sv",
        "if (!sdram_ready_i) cancelled_d = kept_d;",
        "if (1'b0) cancelled_d = kept_d;"),
    "replay_taken_with_table_full": (
        "host_replay.sv",
        "assign request_ready_o = (state_q == REPLAY_IDLE) && room;",
        "assign request_ready_o = (state_q == REPLAY_IDLE);"),
    "control_outputs_late": (
        "reg_file.sv",
        "  always_comb begin\n    control_o                  = '0;",
        "  always_ff @(posedge clk_core_i) begin\n    control_o                  = '0;"),
    "keypoints_write_drops_increment": (
        "reg_file.sv",
        "count_up(keypoints_in_q, keypoints_in_sum, 3'(keypoint_in_q),",
        "count_up(keypoints_in_q, keypoints_in_sum, 3'd0,"),
    "records_write_drops_increment": (
        "reg_file.sv",
        "count_up(records_out_q, records_out_sum, 3'(record_out_q),",
        "count_up(records_out_q, records_out_sum, 3'd0,"),
    "offer_without_age": (
        "dispatcher.sv",
        "older_q[job_i.list_buffer]      <= waiting;",
        "older_q[job_i.list_buffer]      <= '0;"),
    # Cameras' counter and event inputs. A swap of two cameras' lost_line_i is not listed:
    # LOST_LINES counts the pulses of all cameras (specification, section Host link, Registers)
    # and no packet names the camera of a lost line, so the swap changes nothing the host link
    # sends and no testbench can fail on it.
    "lost_line_camera1_from_camera3": (
        "reg_file.sv",
        "3'(lost_line_i[1])",
        "3'(lost_line_i[3])"),
    "frames_dropped_camera1_from_camera2": (
        "reg_file.sv",
        "3'(frame_dropped_i[1])",
        "3'(frame_dropped_i[2])"),
    "frame_dropped_cameras_swapped": (
        "host_link.sv",
        ".frame_dropped_i         (frame_dropped_q),\n"
        "    .frame_dropped_frame_i   (frame_dropped_frame_q),",
        ".frame_dropped_i         ({frame_dropped_q[3:2], frame_dropped_q[0],\n"
        "                               frame_dropped_q[1]}),\n"
        "    .frame_dropped_frame_i   ({frame_dropped_frame_q[3:2], frame_dropped_frame_q[0],\n"
        "                               frame_dropped_frame_q[1]}),"),
    # EVENTs of several cameras (case multi_camera_events): camera fields, frame words, events
    # of one cycle, the event-lost flag and the event path's ready
    "event_dropped_camera_field_stuck": (
        "host_event.sv",
        "    take_camera = source_q[1:0];",
        "    take_camera = (source_q[4:2] == 3'd0) ? 2'd1 : source_q[1:0];"),
    "event_rejoined_camera_bit1_dropped": (
        "host_event.sv",
        "    take_camera = source_q[1:0];",
        "    take_camera = (source_q[4:2] == 3'd1) ? {1'b0, source_q[0]} : source_q[1:0];"),
    "event_aborted_cameras_0_3_swapped": (
        "host_event.sv",
        "    take_camera = source_q[1:0];",
        "    take_camera = (source_q[4:2] == 3'd2 && source_q[0] == source_q[1])\n"
        "                  ? ~source_q[1:0] : source_q[1:0];"),
    "event_aborted_frame_from_camera2": (
        "host_event.sv",
        "fire_frame[8 + c]  = frame_aborted_frame_i[c];",
        "fire_frame[8 + c]  = frame_aborted_frame_i[2];"),
    "event_rejoined_camera3_ignored": (
        "host_event.sv",
        "fire[4 + c]        = camera_rejoined_i[c];",
        "fire[4 + c]        = camera_rejoined_i[c] && (c != 3);"),
    "event_frame_number_after_pulse": (
        "host_link.sv",
        ".frame_number_i          (status_q.frame_number),",
        ".frame_number_i          (status_i.frame_number),"),
    "event_same_cycle_lowest_only": (
        "host_event.sv",
        "assign arrived = fire & (~pending_q | taken);",
        "assign arrived = (fire & (~fire + 1'b1)) & (~pending_q | taken);"),
    "event_lost_on_other_pending": (
        "host_event.sv",
        "if (|(fire & pending_q & ~taken)) lost_q <= 1'b1;",
        "if (|(fire & ~taken) && |(pending_q & ~taken)) lost_q <= 1'b1;"),
    "event_ready_ignored": (
        "host_event.sv",
        "if (sending_q && packet_ready_i) begin",
        "if (sending_q) begin"),
    # Event order and the replay answers. The first restores the release 1.0 order: events wait
    # in their sources while an EVENT is queued or sent and leave lowest source first, whatever
    # their time (the release kept a rotating start, otherwise the same).
    "event_order_by_source": (
        "host_event.sv",
        "  assign room      = queue_count_q < (QUEUE_LOG2 + 1)'(EVENT_QUEUE_DEPTH);\n"
        "  assign remaining = head_q & ~swept_q;",
        "  assign room      = !sending_q && queue_count_q == '0;\n"
        "  assign remaining = pending_q & ~pick_q;"),
    "event_queue_room_off_by_one": (
        "host_event.sv",
        "assign room      = queue_count_q < (QUEUE_LOG2 + 1)'(EVENT_QUEUE_DEPTH);",
        "assign room      = queue_count_q <= (QUEUE_LOG2 + 1)'(EVENT_QUEUE_DEPTH);"),
    "event_answer_limit_ignored": (
        "host_event.sv",
        "answer_room_q <= queue_count_d < (QUEUE_LOG2 + 1)'(EVENT_ANSWER_LIMIT);",
        "answer_room_q <= queue_count_d < (QUEUE_LOG2 + 1)'(EVENT_QUEUE_DEPTH);"),
    # the release 1.0 hold: a REPLAY that finds the replay queue full waits in the router
    "replay_busy_never": (
        "host_router.sv",
        "assign replay_busy_o   = (state_q == ROUTE_REPLAY_WAIT) && !replay_ready_i;",
        "assign replay_busy_o   = 1'b0;"),
    "replay_busy_ready_ignored": (
        "host_router.sv",
        "assign busy_taken      = replay_busy_o && replay_busy_ready_i;",
        "assign busy_taken      = replay_busy_o;"),
}


def run(name: str, rtl: pathlib.Path, vectors: pathlib.Path | None) -> bool:
    """Run the testbench; True when it passes."""
    env = dict(os.environ, RTL_DIR=str(rtl), OUT=str(BUILD / name))
    if vectors is not None:
        env["VECTORS"] = str(vectors)
    result = subprocess.run([str(ROOT / "tb" / "host_link" / "run.sh")], cwd=ROOT, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode == 0


def prepare(name: str) -> tuple[pathlib.Path, pathlib.Path | None, str | None]:
    """Copy the RTL for one run and plant its fault; returns the RTL folder, the vector file
    (None for the generated one) and an error text when the fault cannot be planted."""
    rtl = BUILD / name / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(SOURCE, rtl)
    if name == "unmutated":
        return rtl, None, None
    if name == "vector_status_flipped":
        subprocess.run([sys.executable, str(ROOT / "tb" / "host_link" / "make_vectors.py"),
                        str(BUILD / name / "lists.hex")], check=True, stdout=subprocess.DEVNULL)
        lines = (BUILD / name / "lists.hex").read_text().splitlines()
        # list 0, entry 0 (x16 = 10240): POSITION in the model, SCALE here, in the expected
        # status and in the status byte of the expected record
        lines[1 + 3 + 2] = "%08x" % 2
        word = int(lines[1 + 3 + 4], 16)
        lines[1 + 3 + 4] = "%08x" % ((word & ~0x00FF0000) | (2 << 16))
        vectors = BUILD / name / "lists.hex"
        vectors.write_text("\n".join(lines) + "\n")
        return rtl, vectors, None
    file, original, planted = MUTANTS[name]
    text = (rtl / file).read_text()
    if text.count(original) != 1:
        return rtl, None, "FAIL: mutant %s: text not found once in %s" % (name, file)
    (rtl / file).write_text(text.replace(original, planted))
    return rtl, None, None


def main(argv: list[str]) -> int:
    """Plant each fault in turn and count the ones the testbench catches; --jobs N (default 2)
    runs N testbenches side by side."""
    args = argv[1:]
    jobs = 2
    if "--jobs" in args:
        at = args.index("--jobs")
        jobs = int(args[at + 1])
        del args[at:at + 2]
    names = args or ["unmutated"] + list(MUTANTS) + ["vector_status_flipped"]
    passed = failed = 0
    runs = {}
    for name in names:
        rtl, vectors, error = prepare(name)
        if error is not None:
            print(error)
            failed += 1
            continue
        runs[name] = (rtl, vectors)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = {name: pool.submit(run, name, rtl, vectors)
                   for name, (rtl, vectors) in runs.items()}
        for name, result in results.items():
            testbench_passed = result.result()
            if name == "unmutated":
                if testbench_passed:
                    print("passed: unmutated")
                    passed += 1
                else:
                    print("FAIL: the testbench fails on the unmutated RTL")
                    failed += 1
            elif testbench_passed:
                print("FAIL: mutant %s passed the testbench" % name)
                failed += 1
            else:
                print("caught: %s" % name)
                passed += 1
            sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
