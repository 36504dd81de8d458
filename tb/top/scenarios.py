# ------------------------------------------------------------------------------------------------
# scenarios.py : top-level testbench scenarios
# ------------------------------------------------------------------------------------------------
"""The scenarios of the top-level testbench, each a function that fills a plan.

Frame numbers are trigger numbers from 0: the engine's frame counter and the sensors' trigger
count both start at the first trigger after the board reset (Specification, section
Registers, FRAME_NUMBER).
"""

from __future__ import annotations

import pathlib
from typing import Callable, Optional

import numpy as np

import rate_layout
import top_plan as tp
from model import detector
from model.keypoints import Keypoints

MS = 1.0e6
US = 1.0e3


# ================================================================================================
# Register checks
# ================================================================================================
def frame_number_check(value: int, context: tp.ReadContext) -> Optional[str]:
    """FRAME_NUMBER is the number of the last trigger when the read was served."""
    low = context.trace.triggers_before(context.issued) - 1
    high = context.trace.triggers_before(context.answered) - 1
    if not low <= value <= high:
        return f"read {value}, triggers {low + 1}..{high + 1} seen"
    return None


def camera_status_check(frames_min: int, fault: int = 0, drops: int = 0,
                        exact_fault: bool = True) -> Callable[[int, tp.ReadContext],
                                                              Optional[str]]:
    """CAMERA_STATUS: fault code, drop count and at least ``frames_min`` frames stored."""
    def check(value: int, context: tp.ReadContext) -> Optional[str]:
        stored = value >> 16
        high = context.trace.triggers_before(context.answered)
        problems = []
        if exact_fault and value & 0xFF != fault:
            problems.append(f"fault 0x{value & 0xFF:02x}, expected 0x{fault:02x}")
        if (value >> 8) & 0xFF != drops:
            problems.append(f"drops {(value >> 8) & 0xFF}, expected {drops}")
        if not frames_min <= stored <= high:
            problems.append(f"frames stored {stored}, expected {frames_min}..{high}")
        return ", ".join(problems) or None
    return check


def records_out_check(value: int, context: tp.ReadContext) -> Optional[str]:
    """RECORDS_OUT counts the RECORD packets sent so far (all of them had arrived)."""
    sent = context.trace.count_before(tp.PACKET_RECORD, context.answered)
    if value != sent:
        return f"read {value}, {sent} records arrived before the reply"
    return None


def keypoints_in_check(entries: int) -> Callable[[int, tp.ReadContext], Optional[str]]:
    """KEYPOINTS_IN counts the list entries received."""
    def check(value: int, context: tp.ReadContext) -> Optional[str]:
        if value != entries:
            return f"read {value}, {entries} entries sent"
        return None
    return check


def lost_lines_check(frame_lines: int) -> Callable[[int, tp.ReadContext], Optional[str]]:
    """LOST_LINES equals the live lines missing at the host before the read: the gaps, and the
    ends of frames that are not the newest."""
    def check(value: int, context: tp.ReadContext) -> Optional[str]:
        seen: dict[tuple[int, int], set[int]] = {}
        for moment, words in context.trace.outbound:
            if moment > context.issued or words[0] >> 24 != tp.PACKET_PIXEL_LINE:
                continue
            if (words[0] >> 19) & 1:
                continue
            key = ((words[0] >> 16) & 3, words[1] & 0xFFFF)
            seen.setdefault(key, set()).add(words[0] & 0xFFFF)
        newest: dict[int, int] = {}
        for camera, frame in seen:
            if camera not in newest or tp.frame_after(frame, newest[camera]):
                newest[camera] = frame
        missing = 0
        for (camera, frame), lines in seen.items():
            top = frame_lines - 1 if frame != newest[camera] else max(lines)
            missing += top + 1 - len(lines)
        if value != missing:
            return f"read {value}, {missing} lines missing at the host"
        return None
    return check


def latency_check(plan: tp.Plan, which: str) -> Callable[[int, tp.ReadContext], Optional[str]]:
    """LATENCY_LAST or LATENCY_MAX against the latency measured at the bridge pins, which adds
    the bridge crossings, the wait behind pixel lines and the time its last entries wait in the
    inbound FIFO while the parser sends records (150 us in all at most). A list cut short
    ends for the engine only at its idle time-out, so it is left out."""
    def check(value: int, context: tp.ReadContext) -> Optional[str]:
        done = [(context.trace.outbound[n][0], number) for number, n in
                plan.done_position.items()]
        latency = plan.latency
        whole = {p.number for p in plan.lists if p.delivered == p.entries}
        finished = [(moment, number) for moment, number in done
                    if moment <= context.issued and number in latency and number in whole]
        if not finished:
            return "no list finished before the read"
        if which == "last":
            measured = latency[max(finished)[1]]
        else:
            measured = max(latency[number] for _, number in finished)
        cycles = measured * tp.CORE_MHZ / 1000.0
        if not cycles - 150.0 * tp.CORE_MHZ <= value <= cycles + 2.0 * tp.CORE_MHZ:
            return f"read {value} cycles, {cycles:.0f} measured at the pins"
        return None
    return check


def standard_reads(plan: tp.Plan) -> None:
    """Constant, read-write and unused registers."""
    plan.read_exact(tp.REG_ID, "ID", tp.ID_VALUE)
    plan.read_exact(tp.REG_VERSION, "VERSION", tp.VERSION_VALUE)
    plan.read_exact(tp.REG_CONTROL, "CONTROL after reset", tp.CONTROL_DEFAULT)
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.read_exact(tp.REG_TRIGGER_PERIOD, "TRIGGER_PERIOD written", plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.read_exact(tp.REG_FRAME_TIMEOUT, "FRAME_TIMEOUT written", plan.trigger_period)
    plan.write(tp.REG_SCRATCH, 0xA5C30F1E)
    plan.read_exact(tp.REG_SCRATCH, "SCRATCH written", 0xA5C30F1E)
    plan.write(tp.REG_ID, 0)
    plan.read_exact(tp.REG_ID, "ID after a write", tp.ID_VALUE)
    plan.read_exact(0x100, "unused address", 0)
    plan.read_exact(tp.REG_SOFT_RESET, "SOFT_RESET, write only", 0)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED", 0)


# ================================================================================================
# Keypoint lists
# ================================================================================================
def bad_entries() -> Keypoints:
    """One entry for each arrival check: POSITION (x16 = 10240, y16 = 7680), SCALE (75, 181)."""
    return Keypoints([10240, 800, 1600, 2400], [256, 7680, 320, 384], [100, 100, 75, 181],
                     [0, 0, 0, 0])


def insert(base: Keypoints, extra: Keypoints, positions: list[int]) -> Keypoints:
    """``base`` with the entries of ``extra`` placed at ``positions`` of the result."""
    total = len(base) + len(extra)
    order = np.full(total, -1)
    order[positions] = len(base) + np.arange(len(extra))
    order[order < 0] = np.arange(len(base))
    return Keypoints.concat([base, extra]).subset(order)


def rejected_entries(count: int) -> Keypoints:
    """``count`` entries with scale code 200, each answered by a SCALE record at once."""
    return Keypoints(np.arange(count) * 12 % 10000, np.arange(count) % 900,
                     np.full(count, 200), np.zeros(count))


def over_limit_list(plan: tp.Plan, camera: int, frame: int, valid: int) -> Keypoints:
    """801 entries: ``valid`` detector keypoints, then entries with scale code 200, and a
    valid-looking 801st entry that gets OVER_LIMIT."""
    good = plan.keypoints(camera, frame, valid + 1)
    filler_count = 800 - valid
    filler = Keypoints(np.arange(filler_count) * 12 % 10000, np.arange(filler_count) % 900,
                       np.full(filler_count, 200), np.zeros(filler_count))
    return Keypoints.concat([good.subset(np.arange(valid)), filler,
                             good.subset(np.array([valid]))])


# ================================================================================================
# Scenarios
# ================================================================================================
def short(directory: pathlib.Path, seed: int) -> tp.Plan:
    """CI run: 640 x 64 frames, three frames a camera, lists on two cameras through both
    lanes, every arrival status, a duplicate list, a list for a frame not in the ring, a
    truncated list, a bridge stall in mid-frame with a replay, and every register."""
    plan = tp.Plan("short", directory, frame_lines=64, images=4, trigger_period=264_000,
                   seed=seed)
    plan.limit_ns = 30 * MS
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    frame_time = plan.trigger_period / tp.CORE_MHZ * US

    plan.cmd("wait_ns 40000")
    standard_reads(plan)
    plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES at start", 0)
    plan.wait_replies(100 * US)

    # frame 0 of every camera, then lists on cameras 0 and 1
    for camera in range(4):
        plan.wait_frame(camera, 0, 3 * frame_time)
        plan.complete.add((camera, 0))
    plan.read_exact(tp.REG_STATUS, "STATUS", 0x90F, mask=0x9FF)
    list_a = insert(plan.keypoints(0, 0, 30), bad_entries(), [3, 11, 19, 27])
    plan.send_list(0, 0, list_a, "accept")
    plan.send_list(1, 0, plan.keypoints(1, 0, 30), "accept")
    plan.send_list(0, 0, plan.keypoints(0, 0, 6), "duplicate")
    plan.send_list(2, 0xFFF0, plan.keypoints(2, 0, 4), "frame_na")

    # bridge stall in mid-frame 1, then a replay of the frame
    plan.cmd(f"wait_line 0 1 20 {int(2 * frame_time)}")
    plan.cmd("stall 1000000")
    for camera in range(4):
        plan.wait_frame(camera, 1, 2 * frame_time)
        plan.complete.add((camera, 1))
        plan.loss_allowed.add((camera, 1))
    plan.cmd("wait_ns 100000")
    plan.replay(0, 1, True, 2 * frame_time)
    plan.replay(1, 0xFFF2, False, 0)

    plan.send_list(0, 1, plan.keypoints(0, 1, 30), "accept")
    plan.send_list(1, 1, plan.keypoints(1, 1, 30), "accept")
    plan.send_list(2, 1, over_limit_list(plan, 2, 1, 20), "accept")
    plan.send_list(3, 0xFFF1, plan.keypoints(3, 1, 6), "frame_na", deliver=3, idle_ns=1.3 * MS)
    plan.send_list(3, 1, plan.keypoints(3, 1, 10), "accept")
    plan.wait_done(10 * MS)

    entries = sum(p.delivered for p in plan.lists)
    plan.read(tp.REG_KEYPOINTS_IN, "KEYPOINTS_IN", keypoints_in_check(entries))
    plan.read(tp.REG_RECORDS_OUT, "RECORDS_OUT", records_out_check)
    plan.read(tp.REG_LATENCY_LAST, "LATENCY_LAST", latency_check(plan, "last"))
    plan.read(tp.REG_LATENCY_MAX, "LATENCY_MAX", latency_check(plan, "max"))
    plan.read(tp.REG_FRAME_NUMBER, "FRAME_NUMBER", frame_number_check)
    for camera in range(4):
        plan.read(tp.REG_CAMERA_STATUS0 + 4 * camera, f"CAMERA_STATUS{camera}",
                  camera_status_check(2))
    plan.read(tp.REG_LOST_LINES, "LOST_LINES after the stall", lost_lines_check(64))
    plan.write(tp.REG_LOST_LINES, 0)
    plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES cleared by a write", 0)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED", 0)
    plan.wait_replies(200 * US)

    for camera in range(4):
        plan.wait_frame(camera, 2, 3 * frame_time)
        plan.complete.add((camera, 2))
    return plan


def resets(directory: pathlib.Path, seed: int) -> tp.Plan:
    """Resets of every domain alone, in mid-traffic, each followed by an access in the first
    cycles after it ends: both lanes reset while they fetch rows, with a list queued behind
    them (a stale word would shift its rows); one lane alone; one camera in mid-frame; the
    bridge side while records and lines stream; the SDRAM domain in mid-frame with a list
    running, after which the frames stored before it are FRAME_NA."""
    plan = tp.Plan("resets", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: one model for the four
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 45 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    # FRAME_ABORTED only for the frames the resets cut, each with its frame number (Specification,
    # section Data formats, Replay and events)

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.write(tp.REG_SCRATCH, 0x5EED0001)
    for camera in range(4):
        plan.wait_frame(camera, 1, 4 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    # both lanes reset while fetching, a list queued behind them
    plan.send_list(0, 0, plan.keypoints(0, 0, 200), "abort")
    plan.send_list(1, 0, plan.keypoints(1, 0, 200), "abort")
    plan.send_list(2, 1, plan.keypoints(2, 1, 40), "accept")
    # the list load (about 12 cycles an entry and the build components) comes before the first
    # fetch; 60 us puts the reset well inside the O stage's fetches of both lanes
    plan.cmd("wait_ns 60000")
    plan.soft_reset(0x3 << tp.SOFT_RESET_LANE)
    plan.fetch_in_flight = 2
    plan.wait_done(8 * MS)

    # lane 0 alone, a list right behind the reset
    plan.send_list(3, 1, plan.keypoints(3, 1, 200), "abort")
    plan.cmd("wait_ns 20000")
    plan.soft_reset(0x1 << tp.SOFT_RESET_LANE)
    plan.send_list(0, 1, plan.keypoints(0, 1, 40), "accept")
    plan.wait_done(8 * MS)

    # camera 3 in mid-frame 4: the frame is lost, the camera is back on frame 5
    plan.cmd(f"wait_line 3 4 30 {int(8 * frame_time)}")
    plan.soft_reset(1 << (tp.SOFT_RESET_CAMERA + 3))
    plan.disturbed.add((3, 4))
    plan.expect_event(tp.EVENT_FRAME_ABORTED, 3, 4, "frame cut by the camera reset")
    plan.tolerated_events.update({(tp.EVENT_CAMERA_DROPPED, 3), (tp.EVENT_CAMERA_REJOINED, 3)})
    for camera in range(4):
        plan.wait_frame(camera, 5, 3 * frame_time)
        plan.complete.add((camera, 5))
        if camera != 3:
            plan.complete.add((camera, 4))
    plan.send_list(3, 4, plan.keypoints(3, 4, 12), "frame_na")
    plan.send_list(3, 5, plan.keypoints(3, 5, 40), "accept")
    plan.wait_done(8 * MS)

    # bridge side while records and lines stream, after a stall has filled the bridge so that
    # a packet is cut; a read waits in the bridge for the first cycle after the reset
    plan.cmd(f"wait_line 0 6 10 {int(3 * frame_time)}")
    plan.send_list(1, 5, plan.keypoints(1, 5, 200), "accept", lossy=True)
    plan.cmd("wait_ns 20000")
    plan.cmd("stall_on")
    plan.cmd("wait_full 1000000")
    plan.soft_reset(1 << tp.SOFT_RESET_HOST)
    plan.cmd(f"wait_probe {tp.PROBE_FT} 1 100000")
    plan.read_exact(tp.REG_SCRATCH, "SCRATCH read in the first cycle after the host link reset",
                    0x5EED0001)
    plan.cmd("wait_ns 20000")
    plan.cmd("stall_off")
    plan.wait_replies(200 * US)
    for camera in range(4):
        plan.flags_unchecked.update({(camera, 6), (camera, 7)})

    # SDRAM domain in mid-frame 8 with a list running
    plan.cmd(f"wait_line 0 8 20 {int(4 * frame_time)}")
    plan.send_list(2, 7, plan.keypoints(2, 7, 200), "abort")
    plan.cmd("wait_ns 20000")
    plan.cmd("reinit 1")
    plan.soft_reset(1 << tp.SOFT_RESET_SDRAM)
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 1 100000")
    plan.replay(2, 6, False, 0)
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 0 100000")
    plan.cmd("wait_ns 100000")
    plan.cmd("reinit 0")
    plan.expect_event(tp.EVENT_SDRAM_RESET, 0, None, "SDRAM initialized again")
    for camera in range(4):
        plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, 8, "frame cut by the SDRAM reset")
    plan.read_exact(tp.REG_STATUS, "STATUS after the SDRAM reset", 0x100, mask=0x100)
    plan.send_list(0, 6, plan.keypoints(0, 6, 12), "frame_na")
    plan.send_list(1, 7, plan.keypoints(1, 7, 12), "frame_na")
    for camera in range(4):
        plan.wait_frame(camera, 9, 4 * frame_time)
        plan.complete.add((camera, 9))
    plan.send_list(3, 8, plan.keypoints(3, 8, 12), "frame_na")
    plan.send_list(0, 9, plan.keypoints(0, 9, 40), "accept")
    plan.send_list(1, 9, plan.keypoints(1, 9, 40), "accept")
    plan.wait_done(8 * MS)
    plan.read(tp.REG_FRAME_NUMBER, "FRAME_NUMBER after the resets", frame_number_check)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan


def replay_line_words(plan: tp.Plan, camera: int, frame: int, line: int) -> list[int]:
    """The 162 words of a replayed PIXEL_LINE: the replay bit set, the lost bit clear, a
    dropped count of zero, the frame's pixels (Interface specification, section Outbound
    packets; Specification, section Data formats, Pixel line)."""
    pixels = plan.image(camera, frame)[line].astype(np.uint32).reshape(-1, 4)
    packed = pixels[:, 0] | (pixels[:, 1] << 8) | (pixels[:, 2] << 16) | (pixels[:, 3] << 24)
    header = (tp.PACKET_PIXEL_LINE << 24) | (1 << 19) | (camera << 16) | line
    return [header, frame & 0xFFFF] + [int(w) for w in packed]


def cut_replay_packets(trace: object, camera: int,
                       frame: int) -> list[tuple[float, list[int]]]:
    """Replayed PIXEL_LINE packets of the camera with the frame's number, or with frame word 0,
    which a line cut before its word 1 carries."""
    found = []
    for _, moment, words in trace.packets(tp.PACKET_PIXEL_LINE):
        if (words[0] >> 19) & 1 and (words[0] >> 16) & 3 == camera and (
                words[1] & 0xFFFF) in (frame & 0xFFFF, 0):
            found.append((moment, words))
    return found


def replay_cut_rules(plan: tp.Plan, camera: int, frame: int, mark: str, mode: str,
                     lines: int) -> None:
    """Checks of a replay that an SDRAM-domain reset stops while the bus stands in one of its
    lines (``mode`` inside) or right after one (between), or while the bus runs (running);
    ``mark`` is set before the SOFT_RESET is sent, after the bus stood. The lines that crossed
    the pins before are lines 0 to n-1, each exact, at least ``lines`` of them; the line under
    way, whose packet the memory system has begun, is line n, whole, exact up to a word and zero
    from there, with at least one zero word (with the bus standing between two lines it may
    have been begun with none of its words across the pins, or not at all); no later line of
    the replay comes, FRAME_NA with the camera and frame follows its last line, and SDRAM_RESET
    follows the reset (Interface specification, section Resets, SDRAM-domain reset during a
    replay). With the bus running, the lines before are those that arrive whole and exact,
    since a line or two may still cross the pins between the mark and the reset."""
    plan.cut_replays.add((camera, frame & 0xFFFF))
    where = f"replay camera {camera} frame {frame} cut at {mark}"

    def differ(words: list[int], want: list[int]) -> Optional[int]:
        for n, (got, expected) in enumerate(zip(words, want)):
            if got != expected:
                return n
        return None

    def split(trace: object) -> Optional[tuple[float, list, list]]:
        start = reference_time(trace, mark)
        if start is None:
            return None
        packets = cut_replay_packets(trace, camera, frame)
        if mode != "running":
            return (start, [p for p in packets if p[0] <= start],
                    [p for p in packets if p[0] > start])
        whole = 0
        while whole < len(packets) and packets[whole][1] == replay_line_words(plan, camera,
                                                                              frame, whole):
            whole += 1
        return (start, packets[:whole], packets[whole:])

    def before_rule(trace: object) -> Optional[str]:
        parts = split(trace)
        if parts is None:
            return f"mark {mark} not in the trace"
        _, before, _ = parts
        if len(before) < lines:
            return f"{len(before)} lines before the reset, at least {lines} expected"
        for line, (moment, words) in enumerate(before):
            want = replay_line_words(plan, camera, frame, line)
            first = differ(words, want)
            if first is not None or len(words) != len(want):
                return (f"packet {line} at {moment / 1e6:.4f} ms (header 0x{words[0]:08x}) "
                        f"differs from line {line} first at word {first}: 0x{words[first]:08x}, "
                        f"expected 0x{want[first]:08x}" if first is not None
                        else f"packet {line}: {len(words)} words")
        return None

    def cut_rule(trace: object) -> Optional[str]:
        parts = split(trace)
        if parts is None:
            return f"mark {mark} not in the trace"
        _, before, after = parts
        if not after:
            return None if mode == "between" else "no line after the reset"
        moment, words = after[0]
        line = len(before)
        want = replay_line_words(plan, camera, frame, line)
        if len(words) != len(want):
            return f"line {line}: {len(words)} words, {len(want)} expected"
        exact = differ(words, want)
        exact = len(want) if exact is None else exact
        rest = [n for n in range(exact, len(words)) if words[n] != 0]
        if words[0] != want[0] or rest:
            return (f"packet at {moment / 1e6:.4f} ms, header 0x{words[0]:08x} (line {line} "
                    f"expected 0x{want[0]:08x}): words 0 to {exact - 1} exact, "
                    f"{len(rest)} words from word {exact} on neither exact nor zero, first "
                    f"word {rest[0] if rest else '-'}")
        if exact == len(want):
            return f"line {line} arrived whole and exact, no zero word after the cut"
        return None

    def later_rule(trace: object) -> Optional[str]:
        parts = split(trace)
        if parts is None:
            return f"mark {mark} not in the trace"
        _, before, after = parts
        extra = after[1:]
        if not extra:
            return None
        moment, words = extra[0]
        line = len(before) + len(after) - len(extra)
        want = replay_line_words(plan, camera, frame, line)
        exact = differ(words, want)
        exact = len(want) if exact is None else exact
        zero = all(w == 0 for w in words[exact:])
        return (f"{len(extra)} later packets, the first at {moment / 1e6:.4f} ms with header "
                f"0x{words[0]:08x}: against line {line}, words 0 to {exact - 1} exact and "
                f"{exact} to {len(words) - 1} {'zero' if zero else 'neither exact nor zero'}")

    def frame_na_rule(trace: object) -> Optional[str]:
        parts = split(trace)
        if parts is None:
            return f"mark {mark} not in the trace"
        start, before, after = parts
        last = max([start] + [t for t, _ in before + after])
        found = [t for _, t, w in trace.packets(tp.PACKET_EVENT)
                 if w[0] & 0xFF == tp.EVENT_FRAME_NA and (w[0] >> 16) & 3 == camera
                 and w[1] & 0xFFFF == frame & 0xFFFF and t > start]
        if len(found) != 1 or found[0] <= last:
            seen = ", ".join(f"{t / 1e6:.4f} ms" for t in found)
            return (f"{len(found)} FRAME_NA after the mark ({seen or 'none'}), one expected "
                    f"after the replay's last line at {last / 1e6:.4f} ms")
        return None

    plan.trace_checks += [
        (f"{where}: lines before the reset", before_rule),
        (f"{where}: no later line", later_rule),
        (f"{where}: FRAME_NA after its last line", frame_na_rule),
        (f"{where}: SDRAM_RESET after the reset",
         event_after_check(tp.EVENT_SDRAM_RESET, 0, None, mark, 0.0, 1.0 * MS)),
        (f"{where}: the line under way", cut_rule),
    ]


def replay_cut_at(plan: tp.Plan, camera: int, frame: int, lines: int, mode: str,
                  mark: str) -> None:
    """A REPLAY of a stored frame; once ``lines`` of its lines crossed the pins, the SDRAM
    domain is reset: with the bus running (``mode`` running), or after the host stalled until
    the bus stands inside a replayed line (inside, 40 to 120 of its 162 words across) or right
    after one (between), the stall ending after the initialization."""
    plan.cmd(f"replay {camera} {frame}")
    plan.cmd(f"wait_replay_lines {camera} {frame} {lines} 1000000")
    if mode != "running":
        window = "40 120" if mode == "inside" else "0 0"
        plan.cmd(f"stall_replay {camera} {frame} {window} 1000000")
    plan.cmd(f"mark {mark}")
    plan.cmd("reinit 1")
    plan.soft_reset(1 << tp.SOFT_RESET_SDRAM)
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 1 100000")
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 0 100000")
    plan.cmd("wait_ns 20000")
    plan.cmd("stall_off")
    plan.cmd("wait_ns 60000")
    plan.cmd("reinit 0")
    replay_cut_rules(plan, camera, frame, mark, mode, lines)


def replay_reset(directory: pathlib.Path, seed: int) -> tp.Plan:
    """Replays caught by SDRAM resets. First a replay of frame 1 of camera 0 has started in the
    memory system and one of frame 1 of camera 1, accepted by the ring manager, waits behind it
    in the host link when the SDRAM domain is reset. Both frames were stored before the reset,
    so each is answered by EVENT FRAME_NA and no line of either arrives, before or after the
    initialization. Then a replay of frame 3 of camera 3 is reset while the bus stands inside
    one of its lines, after its first lines crossed the pins, and a replay of frame 4 of camera
    1 while the bus runs. A replay of a frame stored after the third reset arrives whole, and
    lists of a frame from before the first reset and of one after the third get FRAME_NA and
    exact records (Specification, sections Host link, Replay and events, and Frame ring, Rules;
    Interface specification, section Resets)."""
    plan = tp.Plan("replay_reset", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: one model for the four
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 22 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    plan.tolerated_events.add((tp.EVENT_FRAME_ABORTED, None))

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    for camera in range(4):
        plan.wait_frame(camera, 1, 4 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    # The bridge is filled first, so that the engine stays in the read direction and takes the
    # three packets in one burst: the first replay starts, the second queues behind it, and the
    # reset follows within a microsecond, before the first replayed line is whole in its FIFO.
    words = [0x30000000, 0x00000001, 0x30010000, 0x00000001,
             0x20000000 | tp.REG_SOFT_RESET, 1 << tp.SOFT_RESET_SDRAM]
    (directory / "replay_reset.hex").write_text("".join(f"{w:08x}\n" for w in words))
    plan.cmd("stall_on")
    plan.cmd("wait_full 1000000")
    plan.cmd("reinit 1")
    plan.cmd("send replay_reset.hex")
    for camera in (0, 1):
        plan.replays.append((camera, 1, False))
        plan.expect_event(tp.EVENT_FRAME_NA, camera, 1,
                          f"replay of frame 1 of camera {camera} caught by the SDRAM reset")
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 1 100000")
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 0 100000")
    plan.cmd("wait_ns 20000")
    plan.cmd("stall_off")
    plan.cmd("wait_ns 100000")
    plan.cmd("reinit 0")
    plan.expect_event(tp.EVENT_SDRAM_RESET, 0, None, "SDRAM initialized again")

    # frame 3, stored after the reset, replayed and reset inside a line in the frame gap, so
    # that frame 4 starts after the initialization; the replay waits for the frame's commit
    for camera in range(4):
        plan.wait_frame(camera, 3, 4 * frame_time)
        plan.complete.add((camera, 3))
    plan.cmd("wait_ns 30000")
    replay_cut_at(plan, 3, 3, 4, "inside", "cut_inside")
    plan.expect_event(tp.EVENT_FRAME_NA, 3, 3, "replay cut inside a line")

    # frame 4, stored after the second reset, replayed and reset with the bus running, in the
    # gap before frame 5
    for camera in range(4):
        plan.wait_frame(camera, 4, 4 * frame_time)
        plan.complete.add((camera, 4))
    plan.cmd("wait_ns 30000")
    replay_cut_at(plan, 1, 4, 4, "running", "cut_running")
    plan.expect_event(tp.EVENT_FRAME_NA, 1, 4, "replay cut with the bus running")

    # a frame stored after the third reset replays whole; its last line reaches the host
    # before the frame is committed, so the replay waits a little
    for camera in range(4):
        plan.wait_frame(camera, 5, 4 * frame_time)
        plan.complete.add((camera, 5))
    plan.cmd("wait_ns 100000")
    plan.replay(2, 5, True, 2 * frame_time)

    # lists of a frame from before the resets and of one after them
    plan.send_list(1, 1, plan.keypoints(1, 1, 12), "frame_na")
    plan.send_list(0, 5, plan.keypoints(0, 5, 30), "accept")
    plan.wait_done(8 * MS)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan


def replay_cut(directory: pathlib.Path, seed: int) -> tp.Plan:
    """A replay reset between two of its lines: frame 0 of camera 1 is replayed, and once its
    first lines crossed the pins the host stalls until the bus stands right after one of its
    lines, with no word of the next packet across, and resets the SDRAM domain there, in the
    gap before frame 1, so that frame 1 starts after the initialization. The lines before are
    exact, the line under way, if the memory system has begun it, arrives whole and ends in zero
    words, no later line of the replay comes, FRAME_NA with its camera and frame and
    SDRAM_RESET follow, a replay of frame 1 arrives whole, and lists of frames 0 and 1 get
    FRAME_NA and exact records (Interface specification, section Resets, SDRAM-domain reset
    during a replay; Specification, section Host link, Replay and events)."""
    plan = tp.Plan("replay_cut", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: one model for the four
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 10 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    plan.tolerated_events.add((tp.EVENT_FRAME_ABORTED, None))

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    for camera in range(4):
        plan.wait_frame(camera, 0, 3 * frame_time)
        plan.complete.add((camera, 0))
    plan.cmd("wait_ns 30000")
    replay_cut_at(plan, 1, 0, 4, "between", "cut_between")
    plan.expect_event(tp.EVENT_FRAME_NA, 1, 0, "replay cut between two lines")
    plan.expect_event(tp.EVENT_SDRAM_RESET, 0, None, "SDRAM initialized again")
    for camera in range(4):
        plan.wait_frame(camera, 1, 3 * frame_time)
        plan.complete.add((camera, 1))
    plan.cmd("wait_ns 100000")
    plan.replay(0, 1, True, 2 * frame_time)
    plan.send_list(1, 0, plan.keypoints(1, 0, 12), "frame_na")
    plan.send_list(0, 1, plan.keypoints(0, 1, 12), "accept")
    plan.wait_done(4 * MS)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan


def replay_burst(directory: pathlib.Path, seed: int) -> tp.Plan:
    """Four REPLAY packets of stored frames, frame 1 of cameras 2, 0, 3 and 1, in one burst
    and a list behind them, as a host sends them after a stall that lost lines of every camera.
    The memory system runs one replay at a time and the ring manager keeps two replay readers,
    so the third and fourth REPLAY wait unchecked in the host link until a replay ends. Every
    frame replays whole, in the order asked for, no EVENT FRAME_NA is sent, and the list gets
    exact records (Specification, sections Host link, Replay and events, and Frame ring,
    Rules)."""
    plan = tp.Plan("replay_burst", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: one model for the four
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 14 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    plan.tolerated_events.add((tp.EVENT_FRAME_ABORTED, None))

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    for camera in range(4):
        plan.wait_frame(camera, 1, 4 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    order = (2, 0, 3, 1)
    words: list[int] = []
    for camera in order:
        words += [0x30000000 | (camera << 16), 0x00000001]
    (directory / "replay_burst.hex").write_text("".join(f"{w:08x}\n" for w in words))
    plan.cmd("wait_ns 500000")
    plan.cmd("send replay_burst.hex")
    plan.send_list(3, 1, plan.keypoints(3, 1, 20), "accept")
    for camera in order:
        plan.replays.append((camera, 1, True))
    for camera in order:
        plan.cmd(f"wait_replay {camera} 1 {int(4 * frame_time)}")
    plan.wait_done(4 * MS)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED", 0)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan


def replay_flood(directory: pathlib.Path, seed: int, frame_lines: int = 480) -> tp.Plan:
    """Eight REPLAY packets in one burst, more than the host link's replay queue holds, then a
    register read and the four cameras' lists of frame 1 (800 keypoints each at 640 x 480).
    The first four REPLAYs (frame 0 of cameras 0 to 3) are queued and replay whole; the other
    four (frame 1) are answered at once by EVENT REPLAY_BUSY with their camera and frame, so
    the register read and the lists pass at once: every list within the latency limit, every
    record exact (Specification, section Host link, Replay and events)."""
    full_size = frame_lines == 480
    name = "replay_flood" if full_size else "replay_flood64"
    period = 1_833_333 if full_size else 264_000
    plan = tp.Plan(name, directory, frame_lines=frame_lines, images=2 if full_size else 8,
                   trigger_period=period, seed=seed)
    plan.build_name = "full" if full_size else "short8"
    plan.line_wait_cycles = 0 if full_size else tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = (60 if full_size else 14) * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    count = 800 if full_size else 20

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.write(tp.REG_TRIGGER_PERIOD, 1000)
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_SCRATCH, 0x5EED0F1D)
    for camera in range(4):
        plan.wait_frame(camera, 1, 3 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    words: list[int] = []
    for frame in (0, 1):
        for camera in range(4):
            words += [0x30000000 | (camera << 16), frame]
    (directory / f"{name}.hex").write_text("".join(f"{w:08x}\n" for w in words))
    plan.cmd(f"send {name}.hex")
    plan.read_exact(tp.REG_SCRATCH, "SCRATCH behind the REPLAYs", 0x5EED0F1D)
    for camera in range(4):
        plan.send_list(camera, 1, plan.keypoints(camera, 1, count), "accept")
    for camera in range(4):
        plan.replays.append((camera, 0, True))
        plan.replays.append((camera, 1, False))
        plan.expect_event(tp.EVENT_REPLAY_BUSY, camera, 1,
                          f"REPLAY of camera {camera} frame 1 beyond the replay queue")
    plan.wait_done(20 * MS if full_size else 4 * MS)
    for camera in range(4):
        plan.cmd(f"wait_replay {camera} 0 {int(4 * frame_time)}")
    plan.read(tp.REG_LATENCY_MAX, "LATENCY_MAX", latency_check(plan, "max"))
    plan.read(tp.REG_RECORDS_OUT, "RECORDS_OUT", records_out_check)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED", 0)
    plan.wait_replies(200 * US)
    if not full_size:
        plan.cmd("wait_ns 2000000")     # past the longest clock sweep, 7.1 ms
    return plan


def faults(directory: pathlib.Path, seed: int) -> tp.Plan:
    """Camera faults on frame 2: camera 1's clock stops for 1.5 frames, camera 2 sends a short
    line, camera 3's frame never ends (FV high, LV low, PCLK running). Each is flagged within
    one frame, camera 0 keeps its full rate, and each camera rejoins on its next clean
    frame."""
    plan = tp.Plan("faults", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: one model for the four
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 40 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    pclk_per_frame = int(frame_time / (1000.0 / 24.0))
    # FRAME_ABORTED for each frame lost, with its number, none for camera 0 and none for a
    # disabled camera (Specification, section Data formats, Replay and events)

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    for camera in range(4):
        plan.wait_frame(camera, 1, 4 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    # faults for the frame of trigger 2
    plan.cmd(f"stop_cycles 1 {int(1.5 * pclk_per_frame)}")
    plan.cmd(f"stuck_cycles 3 {2 * pclk_per_frame}")
    plan.cmd(f"fault 1 {tp.SENSOR_CLOCK_STOP}")
    plan.cmd(f"fault 2 {tp.SENSOR_SHORT_LINE}")
    plan.cmd(f"fault 3 {tp.SENSOR_FV_STUCK}")
    # a fault shows at line 10 (clock), line 5 (short line) or at the end of the frame (FV),
    # and must be flagged within one frame period of that
    shows = {1: 0.40 * MS, 2: 0.25 * MS, 3: 2.20 * MS}
    plan.zero_from[(2, 2, 5)] = 600     # the short line, completed with zero pixels
    for camera in (1, 2, 3):
        plan.disturbed.add((camera, 2))
        plan.expect_event(tp.EVENT_CAMERA_DROPPED, camera, None, "fault flagged within a frame",
                          after_trigger=2, within_ns=shows[camera] + frame_time)
        plan.expect_event(tp.EVENT_CAMERA_REJOINED, camera, None, "next clean frame",
                          after_trigger=3)
        plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, 2, "faulty frame not stored")
    # cameras 1 and 3 lose frames 3 and 4 too, while their sensors end the stopped or stuck
    # frame
    for camera in (1, 3):
        for frame in (3, 4):
            plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, frame, "frame lost")

    # camera 0 at full rate meanwhile
    plan.send_list(0, 1, plan.keypoints(0, 1, 40), "accept")
    for frame in (2, 3):
        plan.wait_frame(0, frame, 3 * frame_time)
        plan.complete.add((0, frame))
        plan.send_list(0, frame, plan.keypoints(0, frame, 40), "accept")
    plan.read_exact(tp.REG_STATUS, "STATUS with three cameras dropped", 0xE1, mask=0xFF)
    plan.read(tp.REG_CAMERA_STATUS0 + 4, "CAMERA_STATUS1 clock stopped",
              camera_status_check(2, fault=0x01, drops=1))
    plan.read(tp.REG_CAMERA_STATUS0 + 8, "CAMERA_STATUS2 short line",
              camera_status_check(2, fault=0x02, drops=1))
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3 frame never ends",
              camera_status_check(2, drops=1, exact_fault=False))
    for camera in (1, 2, 3):
        plan.send_list(camera, 2, plan.keypoints(camera, 2, 12), "frame_na")

    # camera 2 is back on frame 3, cameras 1 and 3 once their sensors start a frame again
    plan.wait_frame(2, 3, 3 * frame_time)
    plan.complete.add((2, 3))
    plan.send_list(2, 3, plan.keypoints(2, 3, 40), "accept")
    for frame in (4, 5, 6):
        for camera in range(4):
            plan.wait_frame(camera, frame, 3 * frame_time)
    plan.complete.update({(0, 4), (0, 5), (2, 4), (2, 5)})
    for camera in range(4):
        plan.complete.add((camera, 6))
    plan.send_list(1, 6, plan.keypoints(1, 6, 40), "accept")
    plan.send_list(3, 6, plan.keypoints(3, 6, 40), "accept")
    plan.wait_done(8 * MS)
    plan.read_exact(tp.REG_STATUS, "STATUS after the rejoins", 0x0F, mask=0xFF)

    # camera 2 disabled from its frame 7 to the end of camera 0's frame 8: its frame 8 is
    # neither stored nor sent and gives no event, and it is stored again from frame 9
    plan.write(tp.REG_CONTROL, tp.CONTROL_DEFAULT & ~(1 << 6))
    plan.read_exact(tp.REG_STATUS, "STATUS with camera 2 disabled", 0x0B, mask=0xFF)
    plan.wait_frame(0, 8, 3 * frame_time)
    plan.write(tp.REG_CONTROL, tp.CONTROL_DEFAULT)
    plan.wait_frame(2, 10, 3 * frame_time)
    plan.complete.add((2, 10))
    plan.read_exact(tp.REG_STATUS, "STATUS with camera 2 enabled again", 0x0F, mask=0xFF)
    plan.wait_replies(200 * US)
    return plan


def full(directory: pathlib.Path, seed: int, cameras: int = 4,
         layout: Optional[str] = None) -> tp.Plan:
    """640 x 480 frames at 60 Hz, 800 keypoints on frame 0 of ``cameras`` cameras, every
    record compared and the latency measured. The keypoints are the detector's (all scales
    and angles) or one latency layout of the design review on every camera, the point cluster
    on the 45-degree edge frame. A short first trigger period starts frame 0 at once; the
    later frames follow at 60 Hz."""
    name = layout or ("full" if cameras == 4 else f"full{cameras}")
    picture = detector.cluster_frame() if layout == "cluster" else None
    plan = tp.Plan(name, directory, frame_lines=480, images=2, trigger_period=1_833_333,
                   seed=seed, picture=picture)
    plan.build_name = "full"
    plan.limit_ns = 60 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.write(tp.REG_TRIGGER_PERIOD, 1000)
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.read_exact(tp.REG_LATENCY_MAX, "LATENCY_MAX at start", 0)
    for camera in range(4):
        plan.wait_frame(camera, 0, 2 * frame_time)
        plan.complete.add((camera, 0))
    for camera in range(cameras):
        keypoints = detector.layout(layout) if layout else plan.keypoints(camera, 0, 800)
        plan.send_list(camera, 0, keypoints, "accept")
    plan.wait_done(20 * MS)
    plan.read(tp.REG_LATENCY_MAX, "LATENCY_MAX", latency_check(plan, "max"))
    plan.read(tp.REG_RECORDS_OUT, "RECORDS_OUT", records_out_check)
    plan.wait_replies(200 * US)
    return plan


# rate run: frames with lists, row bands of its layout, share of keypoints with a qualifying
# second window (None: as the frames give it)
RATE_FRAMES = 9
RATE_BANDS = 20
RATE_SECOND_SHARE: Optional[float] = None


def rate(directory: pathlib.Path, seed: int) -> tp.Plan:
    """Rate run at 640 x 480: four cameras at 60 frames a second, 800 keypoints on every camera
    and frame for nine frames, one and a half turns of the six-frame ring. Each list goes out
    as soon as its frame has reached the host, while the next frames are captured. Every list
    has its own keypoints over every row band and across the width (``rate_layout``), so that
    the O run and the D run of each list fetch every row of the frame, as section Budgets,
    SDRAM takes it. Every record is compared with the bit-exact model and the rates are taken
    over whole frame periods (tb/top/top_rates.py)."""
    frames = RATE_FRAMES
    plan = tp.Plan("rate", directory, frame_lines=480, images=frames, trigger_period=1_833_333,
                   seed=seed)
    plan.rate_layouts = ["row bands"] * frames
    plan.rate_bars["frame_reads"] = 1.0
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    plan.limit_ns = (frames + 2.5) * frame_time

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.write(tp.REG_TRIGGER_PERIOD, 1000)
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.read_exact(tp.REG_LATENCY_MAX, "LATENCY_MAX at start", 0)
    seconds = 0
    for frame in range(frames):
        for camera in range(4):
            plan.wait_frame(camera, frame, 2 * frame_time)
            plan.complete.add((camera, frame))
            keypoints = rate_layout.row_bands(1000 * seed + 10 * frame + camera, 800,
                                              RATE_BANDS, RATE_SECOND_SHARE,
                                              plan.image(camera, frame))
            cover = rate_layout.fetch_cover(keypoints)
            if not rate_layout.covers_frame(cover):
                raise ValueError(f"rate layout of camera {camera} frame {frame} leaves rows or "
                                 f"words unfetched: {cover}")
            seconds += rate_layout.second_windows(keypoints, plan.image(camera, frame))
            plan.send_list(camera, frame, keypoints, "accept")
    plan.notes.append(f"row bands: every list's O run and first D sweep fetch 480 rows of 160 "
                      f"words by the schedule model; {seconds} of {4 * 800 * frames} keypoints "
                      f"have a qualifying second window")

    # one more frame is captured while the last lists run
    for camera in range(4):
        plan.wait_frame(camera, frames, 2 * frame_time)
        plan.complete.add((camera, frames))
    plan.wait_done(20 * MS)
    plan.read(tp.REG_LATENCY_MAX, "LATENCY_MAX", latency_check(plan, "max"))
    plan.read(tp.REG_RECORDS_OUT, "RECORDS_OUT", records_out_check)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED", 0)
    plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES", 0)
    # the sensors end the last frame (FV low) after its last line has reached the host, so it
    # may not be counted as stored yet
    for camera in range(4):
        plan.read(tp.REG_CAMERA_STATUS0 + 4 * camera, f"CAMERA_STATUS{camera}",
                  camera_status_check(frames))
    plan.wait_replies(200 * US)
    return plan


def ramp45_frame() -> np.ndarray:
    """Frame whose value depends on row plus column only, so that every Haar response away
    from the frame edges has dx equal to dy and every keypoint whose window stays inside the
    frame is oriented at 45 degrees (code 8190); the clamp at the left and right edges turns
    the keypoints within about 18 columns of them to other angles."""
    rows, columns = np.mgrid[0:tp.FRAME_HEIGHT, 0:tp.FRAME_WIDTH]
    return np.floor(0.2 * (rows + columns)).astype(np.uint8)


def layout45(directory: pathlib.Path, seed: int, name: str) -> tp.Plan:
    """A latency layout at 45 degrees: 640 x 480 frames of ``ramp45_frame`` on every camera and
    800 keypoints on frame 0 of each of the four cameras, the lists sent back to back as in
    ``full``. ``lines`` is the four lines of the design review (756 of the 800 at 45 degrees),
    ``one_line`` 800 keypoints on row 240 evenly over the columns, scale 2.8 (754 at 45
    degrees), the layout of section Budgets, Latency that the schedule model adds. Every record
    is compared and each list's latency is checked against 14 ms."""
    if name == "one_line":
        x = (np.arange(800) + 0.5) * tp.FRAME_WIDTH / 800
        keypoints = Keypoints.from_positions(x, np.full(800, 240.0), detector.SCALE_WORST / 64.0)
    else:
        keypoints = detector.layout(name)
    plan = tp.Plan(f"{name}45", directory, frame_lines=480, images=2, trigger_period=1_833_333,
                   seed=seed, picture=ramp45_frame())
    plan.build_name = "full"
    plan.limit_ns = 60 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    plan.write(tp.REG_TRIGGER_PERIOD, 1000)
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.read_exact(tp.REG_LATENCY_MAX, "LATENCY_MAX at start", 0)
    for camera in range(4):
        plan.wait_frame(camera, 0, 2 * frame_time)
        plan.complete.add((camera, 0))
    for camera in range(4):
        plan.send_list(camera, 0, keypoints, "accept")
    plan.wait_done(20 * MS)
    plan.read(tp.REG_LATENCY_MAX, "LATENCY_MAX", latency_check(plan, "max"))
    plan.read(tp.REG_RECORDS_OUT, "RECORDS_OUT", records_out_check)
    plan.wait_replies(200 * US)
    return plan


def trigger_interval_check(first: int, cycles: int, reference: tuple[int, int],
                           reference_cycles: int) -> Callable[[object], Optional[str]]:
    """Trigger ``first + 1`` follows trigger ``first`` by ``cycles`` clk_core cycles, within two,
    with the clk_core period measured over the triggers ``reference`` (``reference_cycles``
    apart); the triggers are numbered from 0 by their frames (Interface specification, section
    CONTROL: TRIGGER_PERIOD is compared with the period count in every cycle)."""
    def check(trace: object) -> Optional[str]:
        times = [trace.trigger_time(n) for n in (first, first + 1) + reference]
        if any(t is None for t in times):
            return "a trigger never came"
        period = (times[3] - times[2]) / reference_cycles
        measured = (times[1] - times[0]) / period
        if abs(measured - cycles) > 2.0:
            return f"{measured:.1f} clk_core cycles, expected {cycles}"
        return None
    return check


def trigger_at_once_check(number: int, mark: str,
                          within_ns: float) -> Callable[[object], Optional[str]]:
    """Trigger ``number`` comes within ``within_ns`` of the scenario's mark ``mark``, the
    REG_WRITE of a period below the count under way, and not before it."""
    def check(trace: object) -> Optional[str]:
        moment = trace.trigger_time(number)
        marks = [t for t, text in trace.commands if text == f"mark {mark}"]
        if moment is None or not marks:
            return "trigger or mark missing"
        if not marks[0] <= moment <= marks[0] + within_ns:
            return (f"trigger at {moment / 1e6:.4f} ms, the write at {marks[0] / 1e6:.4f} ms "
                    f"({(moment - marks[0]) / 1e3:.1f} us after it)")
        return None
    return check


def trigger_inside_check(number: int, mark: str) -> Callable[[object], Optional[str]]:
    """Trigger ``number`` comes after the scenario's mark ``mark`` (an SDRAM-domain SOFT_RESET
    write) and before the EVENT SDRAM_RESET that follows the initialization, so the SDRAM was
    not ready at that trigger."""
    def check(trace: object) -> Optional[str]:
        moment = trace.trigger_time(number)
        marks = [t for t, text in trace.commands if text == f"mark {mark}"]
        ends = [t for _, t, w in trace.packets(tp.PACKET_EVENT)
                if w[0] & 0xFF == tp.EVENT_SDRAM_RESET]
        if moment is None or not marks or not ends:
            return "trigger, mark or EVENT SDRAM_RESET missing"
        if not marks[0] < moment < ends[0]:
            return (f"trigger at {moment / 1e6:.4f} ms, reset written at {marks[0] / 1e6:.4f} "
                    f"ms, EVENT SDRAM_RESET at {ends[0] / 1e6:.4f} ms")
        return None
    return check


def no_event_check(code: int, cameras: tuple[int, ...],
                   frame: int) -> Callable[[object], Optional[str]]:
    """No EVENT ``code`` for ``frame`` of any of ``cameras``."""
    def check(trace: object) -> Optional[str]:
        found = [(w[0] >> 16) & 3 for _, _, w in trace.packets(tp.PACKET_EVENT)
                 if w[0] & 0xFF == code and (w[0] >> 16) & 3 in cameras
                 and w[1] & 0xFFFF == frame]
        if found:
            return f"EVENT {tp.EVENT_NAMES[code]} of frame {frame} from cameras {found}"
        return None
    return check


def host_rules(directory: pathlib.Path, seed: int) -> tp.Plan:
    """The interface rules seen at the host, on 640 x 64 frames (Interface specification,
    sections Requests that meet, Events, CONTROL and Pins):

    * a REPLAY of a frame still being written gets EVENT FRAME_NA, a list of it is accepted;
    * every slot of camera 0 held at trigger 7 (a replay of frame 1 and lists of frames 2 to 6
      behind a bridge stall): EVENT FRAME_DROPPED alone for frame 7, FRAMES_DROPPED 1, a list of
      it FRAME_NA, frame 8 stored again;
    * trigger 10 inside an SDRAM-domain reset: no FRAME_ABORTED and no FRAME_DROPPED for it,
      lists of frames 9 and 10 FRAME_NA, frame 11 stored;
    * PIXEL_ENABLE cleared inside frame 12 and set inside frame 15: frames 12 and 16 sent whole,
      13 to 15 not sent, frame 13 stored (a list and a replay of it);
    * TRIGGER_PERIOD raised after trigger 13, which moves trigger 14, and lowered below the
      count after trigger 14, which gives trigger 15 at once;
    * FRAME_TIMEOUT lowered inside frame 17: frame 17 ends clean, frame 18 times out at the new
      value (FRAME_TIMEOUT fault, CAMERA_DROPPED and FRAME_ABORTED on every camera), frame 19
      rejoins at the restored value;
    * the pins in the board reset at the start and at the end, in the SDRAM-domain reset and a
      camera reset, while idle after the last board reset, and always."""
    plan = tp.Plan("host_rules", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: the model of resets and faults
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.limit_ns = 64 * MS
    period = plan.trigger_period
    frame_time = period / tp.CORE_MHZ * US
    plan.pin_resets = {"core": 2, "sdr": 3, "ft": 2, "pix": 1}
    plan.pin_idle = True

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, period)
    plan.write(tp.REG_FRAME_TIMEOUT, period)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED at start", 0)
    plan.wait_replies(100 * US)
    for camera in range(4):
        plan.wait_frame(camera, 0, 4 * frame_time)
        plan.complete.add((camera, 0))

    # (b) a REPLAY of frame 1 of camera 1 at its line 10: refused with EVENT FRAME_NA before the
    # frame ends; a list of it right behind is accepted and waits for the commit
    plan.cmd(f"wait_line 1 1 10 {int(2 * frame_time)}")
    plan.cmd("replay 1 1")
    plan.replays.append((1, 1, False))
    plan.expect_event(tp.EVENT_FRAME_NA, 1, 1, "replay of a frame being written",
                      after_trigger=1, within_ns=0.9 * frame_time)
    plan.send_list(1, 1, plan.keypoints(1, 1, 20), "accept")
    for camera in range(4):
        plan.wait_frame(camera, 1, 2 * frame_time)
        plan.complete.add((camera, 1))
    plan.wait_done(4 * MS)

    # (a) every slot of camera 0 held at trigger 7: its slots hold frames 1 to 6 (frame 0's slot
    # went to frame 6); with the bridge stalled, a replay of frame 1 keeps its reader and lists of
    # frames 2 to 5 and of frame 6, being written, hold theirs (the five list buffers), since no
    # record can leave. The trigger gives FRAME_DROPPED alone.
    for frame in range(2, 6):
        for camera in range(4):
            plan.wait_frame(camera, frame, 2 * frame_time)
            plan.complete.add((camera, frame))
    plan.cmd(f"wait_line 0 6 20 {int(2 * frame_time)}")
    plan.cmd("stall_on")
    plan.cmd("wait_full 1000000")
    plan.cmd("replay 0 1")
    plan.replays.append((0, 1, True))
    for frame in range(2, 7):
        plan.send_list(0, frame, plan.keypoints(0, frame, 100), "accept")
    plan.cmd(f"wait_trigger 8 {int(2 * frame_time)}")
    plan.cmd("wait_ns 100000")
    plan.cmd("stall_off")
    for camera in range(4):
        plan.loss_allowed.update({(camera, 5), (camera, 6), (camera, 7)})
    plan.cmd(f"wait_replay 0 1 {int(2 * frame_time)}")
    plan.wait_done(8 * MS)
    plan.expect_event(tp.EVENT_FRAME_DROPPED, 0, 7, "trigger 7 with every slot held",
                      after_trigger=7, within_ns=frame_time)
    plan.trace_checks.append(("no FRAME_ABORTED for camera 0 frame 7, dropped for want of a "
                              "slot", no_event_check(tp.EVENT_FRAME_ABORTED, (0,), 7)))
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED after trigger 7", 1)
    plan.wait_frame(0, 8, 2 * frame_time)
    plan.complete.add((0, 8))
    plan.send_list(0, 7, plan.keypoints(0, 7, 12), "frame_na")
    plan.send_list(0, 8, plan.keypoints(0, 8, 20), "accept")
    plan.wait_done(4 * MS)

    # (a) trigger 10 inside an SDRAM-domain reset written 15 us before it: the frame is not
    # stored, with no FRAME_ABORTED and no FRAME_DROPPED; frame 9 ended before the reset
    plan.cmd(f"wait_trigger 10 {int(3 * frame_time)}")
    plan.cmd(f"wait_ns {int(frame_time - 15 * US)}")
    plan.cmd("reinit 1")
    plan.cmd("mark sdram_reset")
    plan.soft_reset(1 << tp.SOFT_RESET_SDRAM)
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 1 100000")
    plan.cmd(f"wait_probe {tp.PROBE_SDR} 0 100000")
    plan.cmd("wait_ns 100000")
    plan.cmd("reinit 0")
    plan.expect_event(tp.EVENT_SDRAM_RESET, 0, None, "SDRAM initialized again")
    plan.trace_checks.append(("trigger 10 inside the SDRAM-domain reset",
                              trigger_inside_check(10, "sdram_reset")))
    for frame in (9, 10):
        plan.trace_checks.append((f"no FRAME_ABORTED for frame {frame}, the SDRAM reset "
                                  f"written after its end or before its trigger",
                                  no_event_check(tp.EVENT_FRAME_ABORTED, (0, 1, 2, 3), frame)))
    plan.trace_checks.append(("no FRAME_DROPPED for frame 10, triggered while the SDRAM was not "
                              "ready", no_event_check(tp.EVENT_FRAME_DROPPED, (0, 1, 2, 3), 10)))
    for camera in range(4):
        plan.wait_frame(camera, 11, 3 * frame_time)
        plan.complete.update({(camera, 9), (camera, 11)})
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED after the SDRAM reset", 1)
    plan.send_list(2, 9, plan.keypoints(2, 9, 12), "frame_na")
    plan.send_list(2, 10, plan.keypoints(2, 10, 12), "frame_na")
    plan.send_list(2, 11, plan.keypoints(2, 11, 20), "accept")
    plan.wait_done(4 * MS)

    # (c) PIXEL_ENABLE cleared inside frame 12 and set again inside frame 15: each capture reads
    # it at its frame start. Meanwhile TRIGGER_PERIOD is raised 0.3 ms after trigger 13, which
    # moves trigger 14 to 330,000 cycles after trigger 13, and lowered to 264,000 2.6 ms after
    # trigger 14, when the count is past it, which gives trigger 15 at once.
    plan.cmd(f"wait_line 0 12 30 {int(2 * frame_time)}")
    plan.write(tp.REG_CONTROL, tp.CONTROL_DEFAULT & ~0x2)
    plan.read_exact(tp.REG_CONTROL, "CONTROL with PIXEL_ENABLE clear", tp.CONTROL_DEFAULT & ~0x2)
    plan.cmd(f"wait_trigger 14 {int(2 * frame_time)}")
    plan.cmd("wait_ns 300000")
    plan.write(tp.REG_TRIGGER_PERIOD, 330_000)
    plan.cmd(f"wait_trigger 15 {int(2 * frame_time)}")
    plan.cmd("wait_ns 2600000")
    plan.cmd("mark period_short")
    plan.write(tp.REG_TRIGGER_PERIOD, period)
    plan.cmd(f"wait_trigger 16 {int(2 * frame_time)}")
    plan.cmd("wait_ns 1000000")
    plan.write(tp.REG_CONTROL, tp.CONTROL_DEFAULT)
    plan.trace_checks.append(("trigger 14, 330,000 cycles after trigger 13 (period raised "
                              "during the count)",
                              trigger_interval_check(13, 330_000, (1, 11), 10 * period)))
    plan.trace_checks.append(("trigger 15 at once after the period was lowered below the count",
                              trigger_at_once_check(15, "period_short", 3.0 * US)))
    plan.trace_checks.append(("trigger 16, 264,000 cycles after trigger 15",
                              trigger_interval_check(15, period, (1, 11), 10 * period)))
    for camera in range(4):
        plan.complete.add((camera, 12))
        plan.absent.update({(camera, 13), (camera, 14), (camera, 15)})
        plan.wait_frame(camera, 16, 2 * frame_time)
        plan.complete.add((camera, 16))
    plan.send_list(3, 13, plan.keypoints(3, 13, 20), "accept")
    plan.replay(3, 13, True, 2 * frame_time)
    plan.wait_done(4 * MS)

    # (c) FRAME_TIMEOUT lowered to 1 ms (110,000 cycles) 0.5 ms after trigger 17 and restored
    # 1.5 ms after trigger 18: frame 17, assigned before the write, ends clean; frame 18 times
    # out 1 ms after its trigger with FV seen, on every camera; frame 19 ends clean and rejoins
    plan.cmd(f"wait_trigger 18 {int(2 * frame_time)}")
    plan.cmd("wait_ns 500000")
    plan.write(tp.REG_FRAME_TIMEOUT, 110_000)
    plan.cmd(f"wait_trigger 19 {int(2 * frame_time)}")
    plan.cmd("wait_ns 1500000")
    plan.write(tp.REG_FRAME_TIMEOUT, period)
    for camera in range(4):
        plan.complete.add((camera, 17))
        plan.disturbed.add((camera, 18))
        plan.expect_event(tp.EVENT_CAMERA_DROPPED, camera, None, "frame 18 timed out at 1 ms",
                          after_trigger=18, not_before_ns=1.0 * MS, within_ns=1.1 * MS)
        plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, 18, "frame 18 timed out at 1 ms",
                          after_trigger=18, not_before_ns=1.0 * MS, within_ns=1.1 * MS)
        plan.expect_event(tp.EVENT_CAMERA_REJOINED, camera, None, "frame 19 clean",
                          after_trigger=19, within_ns=frame_time)
    for camera in range(4):
        plan.wait_frame(camera, 19, 2 * frame_time)
        plan.complete.add((camera, 19))
    # (d) a camera reset between frames 19 and 20: cam_reset_n_o stays high
    plan.cmd("wait_ns 30000")
    plan.soft_reset(1 << (tp.SOFT_RESET_CAMERA + 2))
    plan.send_list(1, 17, plan.keypoints(1, 17, 20), "accept")
    plan.send_list(1, 18, plan.keypoints(1, 18, 12), "frame_na")
    plan.send_list(1, 19, plan.keypoints(1, 19, 20), "accept")
    plan.wait_done(4 * MS)
    for camera in range(4):
        plan.read(tp.REG_CAMERA_STATUS0 + 4 * camera, f"CAMERA_STATUS{camera} after the timeout",
                  camera_status_check(10, fault=0x06, drops=1))
    plan.read_exact(tp.REG_STATUS, "STATUS after the rejoins", 0x90F, mask=0x9FF)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED at the end", 1)
    plan.wait_replies(200 * US)

    # (d) the board reset once frame 20 has ended, then an idle window for the pins
    for camera in range(4):
        plan.wait_frame(camera, 20, 2 * frame_time)
        plan.complete.add((camera, 20))
    plan.cmd("wait_ns 20000")
    plan.cmd("reinit 1")
    plan.cmd("ext_reset 2000")
    plan.cmd("wait_ns 150000")
    plan.cmd("reinit 0")
    plan.cmd("pins_idle 1")
    plan.cmd("wait_ns 50000")
    plan.cmd("pins_idle 0")
    # the registers after the board reset (Interface specification, section Register map)
    plan.read_exact(tp.REG_CONTROL, "CONTROL after the board reset", tp.CONTROL_DEFAULT)
    plan.read_exact(tp.REG_TRIGGER_PERIOD, "TRIGGER_PERIOD after the board reset", 0x001BF975)
    plan.read_exact(tp.REG_FRAME_TIMEOUT, "FRAME_TIMEOUT after the board reset", 0x001BF975)
    plan.read_exact(tp.REG_FRAME_NUMBER, "FRAME_NUMBER after the board reset", 0)
    plan.read_exact(tp.REG_FRAMES_DROPPED, "FRAMES_DROPPED after the board reset", 0)
    plan.read_exact(tp.REG_STATUS, "STATUS after the board reset", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan


# ================================================================================================
# Camera-path faults: a pixel clock dead at reset, resets that meet live lines
# ================================================================================================
def reference_time(trace: object, reference: str) -> Optional[float]:
    """Time of a scenario mark ('mark NAME') or of the first testbench note with that text."""
    for moment, text in trace.commands:
        if text == f"mark {reference}":
            return moment
    for moment, text in trace.notes:
        if text == reference:
            return moment
    return None


def event_after_check(code: int, camera: int, frame: Optional[int], reference: str,
                      not_before_ns: float, within_ns: float) -> Callable[[object],
                                                                          Optional[str]]:
    """An EVENT ``code`` of ``camera`` (and ``frame`` when given) arrives between
    ``not_before_ns`` and ``within_ns`` after the mark or note ``reference``."""
    def check(trace: object) -> Optional[str]:
        start = reference_time(trace, reference)
        if start is None:
            return f"'{reference}' not in the trace"
        found = [(moment, w[1] & 0xFFFF) for _, moment, w in trace.packets(tp.PACKET_EVENT)
                 if w[0] & 0xFF == code and (w[0] >> 16) & 3 == camera]
        for moment, number in found:
            if start + not_before_ns <= moment <= start + within_ns and (
                    frame is None or number == frame):
                return None
        seen = ", ".join(f"frame {n} at {(t - start) / 1e3:+.2f} us" for t, n in found)
        return (f"none between {not_before_ns / 1e3:.1f} and {within_ns / 1e3:.1f} us after "
                f"{reference} at {start / 1e6:.4f} ms; seen: {seen or 'none'}")
    return check


def no_event_between_check(code: int, camera: int, first: str,
                           last: str) -> Callable[[object], Optional[str]]:
    """No EVENT ``code`` of ``camera`` between the marks ``first`` and ``last``."""
    def check(trace: object) -> Optional[str]:
        start, end = reference_time(trace, first), reference_time(trace, last)
        if start is None or end is None:
            return f"mark {first} or {last} not in the trace"
        found = [moment for _, moment, w in trace.packets(tp.PACKET_EVENT)
                 if w[0] & 0xFF == code and (w[0] >> 16) & 3 == camera
                 and start <= moment <= end]
        if found:
            return (f"{len(found)} between {start / 1e6:.4f} and {end / 1e6:.4f} ms, first at "
                    f"{found[0] / 1e6:.4f} ms")
        return None
    return check


def led_check(mark: str, value: int) -> Callable[[object], Optional[str]]:
    """led_o[2] has ``value`` at the mark, by the testbench's notes of its changes
    (+watch_cameras)."""
    def check(trace: object) -> Optional[str]:
        moment = reference_time(trace, mark)
        if moment is None:
            return f"mark {mark} not in the trace"
        level = None
        for t, text in trace.notes:
            if text.startswith("led_o[2] ") and t <= moment:
                level = int(text.split()[1], 2) if text.split()[1] in ("0", "1") else -1
        if level is None:
            level = 0             # low from the clk_core reset on (Interface specification, Pins)
        if level != value:
            return f"led_o[2] {level} at {moment / 1e6:.4f} ms, expected {value}"
        return None
    return check


def reset_landing_check(camera: int, frame: int, line: int, low: int,
                        high: int) -> Callable[[object], Optional[str]]:
    """Camera ``camera``'s capture reset rose ``low`` to ``high`` PCLK cycles into line
    ``line`` of the sensor's frame ``frame``, by the testbench's note (+watch_cameras); pixel 0
    of line L comes 21 + 800 L falling edges after FV rose (h_blank 160, FV to LV 20)."""
    def check(trace: object) -> Optional[str]:
        prefix = f"camera {camera} capture reset at sensor frame {frame} count "
        landed = [text for _, text in trace.notes if text.startswith(prefix)]
        if len(landed) != 1:
            return f"{len(landed)} capture resets noted in the frame, one expected"
        count = int(landed[0][len(prefix):].split()[0])
        offset = count - (21 + 800 * line)
        if not low <= offset <= high:
            return f"landed {offset} PCLK cycles into line {line}, count {count}"
        return None
    return check


def dead_clock(directory: pathlib.Path, seed: int) -> tp.Plan:
    """A pixel clock dead when its reset releases (Specification, section Cameras, frame ring
    storage and SDRAM, Camera faults, drop and rejoin, and Resets; Interface specification,
    sections STATUS, CAMERA_STATUS and Events), on 640 x 64 frames:

    * camera 3's PCLK held low from power-up, ``rst_ext_n_i`` low for 2 us, every register at
      its reset value: EVENT CAMERA_DROPPED of camera 3 (frame 0) 2,048 clk_core cycles after
      the clk_core reset releases; STATUS 0x987 (bit 7 set, bit 3 clear), CAMERA_STATUS3
      CLOCK_STOPPED with one drop, led_o[2] high; a camera soft reset meanwhile changes none of
      it and gives no CAMERA_REJOINED;
    * the clock started before the first trigger: CAMERA_REJOINED on frame 0, the first clean
      frame; frames 0 to 2 arrive whole, frame 1 replays whole and a list of it is served;
    * camera 3's PCLK held again between frames 2 and 3: CAMERA_DROPPED 2,048 cycles later, a
      camera soft reset while it is held leaves the camera dropped (CLOCK_STOPPED, two drops,
      STATUS 0x987, no CAMERA_REJOINED); started again before trigger 3, the camera rejoins on
      frame 3 and frames 3 and 4 arrive whole and are stored."""
    plan = tp.Plan("dead_clock", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: the model of resets and faults
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.plusargs = ["+pclk_hold=8", "+watch_cameras"]
    plan.limit_ns = 16 * MS
    period = plan.trigger_period
    frame_time = period / tp.CORE_MHZ * US
    stop_ns = 2048 * 1000.0 / tp.CORE_MHZ
    # a frame of camera 3 assigned while its clock is dead or held may end unstored
    plan.tolerated_events.add((tp.EVENT_FRAME_ABORTED, 3))

    # (a) dead from power-up: the board reset, then nothing written until the checks
    plan.cmd("ext_reset 2000")
    plan.expect_event(tp.EVENT_CAMERA_DROPPED, 3, 0, "PCLK dead from power-up")
    plan.trace_checks.append((
        "CAMERA_DROPPED of camera 3 (frame 0) 2,048 clk_core cycles after the clk_core reset "
        "released, PCLK dead from power-up",
        event_after_check(tp.EVENT_CAMERA_DROPPED, 3, 0, "clk_core reset released",
                          stop_ns - 500.0, stop_ns + 8.0 * US)))
    plan.cmd("wait_ns 150000")
    plan.cmd("mark dead_status")
    plan.read_exact(tp.REG_STATUS, "STATUS, camera 3's PCLK dead since power-up", 0x987,
                    mask=0x9FF)
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3, PCLK dead since power-up",
              camera_status_check(0, fault=0x01, drops=1))
    for camera in range(3):
        plan.read(tp.REG_CAMERA_STATUS0 + 4 * camera, f"CAMERA_STATUS{camera} at start",
                  camera_status_check(0))
    plan.wait_replies(100 * US)
    plan.trace_checks.append(("led_o[2] high with camera 3 dropped", led_check("dead_status",
                                                                                 1)))
    plan.cmd("mark dead_reset")
    plan.soft_reset(1 << (tp.SOFT_RESET_CAMERA + 3))
    plan.cmd("wait_ns 60000")
    plan.cmd("mark dead_reset_status")
    plan.read_exact(tp.REG_STATUS, "STATUS after a camera 3 soft reset, PCLK still dead", 0x987,
                    mask=0x9FF)
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3 after a soft reset, PCLK still dead",
              camera_status_check(0, fault=0x01, drops=1))
    plan.wait_replies(100 * US)
    plan.trace_checks.append(("led_o[2] high after a camera 3 soft reset, PCLK still dead",
                              led_check("dead_reset_status", 1)))
    plan.trace_checks.append(("no CAMERA_REJOINED of camera 3 while its PCLK is dead",
                              no_event_between_check(tp.EVENT_CAMERA_REJOINED, 3, "dead_reset",
                                                     "pclk_start")))
    # the first trigger comes 264,000 cycles (2.4 ms) after the clk_core reset
    plan.write(tp.REG_TRIGGER_PERIOD, period)
    plan.write(tp.REG_FRAME_TIMEOUT, period)

    # (b) the clock starts at 1 ms, before the first trigger: camera 3 rejoins on frame 0
    plan.cmd("wait_ns 650000")
    plan.cmd("mark pclk_start")
    plan.cmd("pclk_hold 3 0")
    plan.expect_event(tp.EVENT_CAMERA_REJOINED, 3, None, "frame 0, the first clean frame",
                      after_trigger=0, within_ns=frame_time)
    for frame in range(2):
        for camera in range(4):
            plan.wait_frame(camera, frame, 3 * frame_time)
            plan.complete.add((camera, frame))
    # frame 1 is committed a little after its last line has reached the host
    plan.cmd("wait_ns 300000")
    plan.send_list(3, 1, plan.keypoints(3, 1, 30), "accept")
    plan.replay(3, 1, True, 2 * frame_time)
    plan.wait_done(4 * MS)
    plan.read_exact(tp.REG_STATUS, "STATUS after camera 3 rejoined", 0x90F, mask=0x9FF)
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3 after it rejoined",
              camera_status_check(2, fault=0x01, drops=1))
    plan.wait_replies(100 * US)
    for camera in range(4):
        plan.wait_frame(camera, 2, 3 * frame_time)
        plan.complete.add((camera, 2))

    # (c) held again once frame 2 has ended (FV falls 20 PCLK cycles after the last line), a
    # camera soft reset while it is held, started again before trigger 3
    plan.cmd("wait_ns 5000")
    plan.cmd("mark pclk_stop")
    plan.cmd("pclk_hold 3 1")
    plan.expect_event(tp.EVENT_CAMERA_DROPPED, 3, 2, "PCLK held after frame 2")
    plan.trace_checks.append((
        "CAMERA_DROPPED of camera 3 2,048 clk_core cycles after its PCLK stopped between frames",
        event_after_check(tp.EVENT_CAMERA_DROPPED, 3, 2, "pclk_stop", stop_ns - 500.0,
                          stop_ns + 8.0 * US)))
    plan.cmd("wait_ns 40000")
    plan.cmd("mark held_reset")
    plan.soft_reset(1 << (tp.SOFT_RESET_CAMERA + 3))
    plan.cmd("wait_ns 40000")
    plan.cmd("mark held_reset_status")
    plan.read_exact(tp.REG_STATUS, "STATUS after a camera 3 soft reset, PCLK held", 0x987,
                    mask=0x9FF)
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3 after a soft reset, PCLK held",
              camera_status_check(3, fault=0x01, drops=2))
    plan.wait_replies(100 * US)
    plan.trace_checks.append(("led_o[2] high after a camera 3 soft reset, PCLK held",
                              led_check("held_reset_status", 1)))
    plan.cmd("wait_ns 20000")
    plan.cmd("mark pclk_restart")
    plan.cmd("pclk_hold 3 0")
    plan.trace_checks.append(("no CAMERA_REJOINED of camera 3 while its PCLK is held",
                              no_event_between_check(tp.EVENT_CAMERA_REJOINED, 3, "pclk_stop",
                                                     "pclk_restart")))
    plan.trace_checks.append(("PCLK of camera 3 started again before trigger 3",
                              lambda trace: None if (reference_time(trace, "pclk_restart")
                                                     or 1e18) < (trace.trigger_time(3) or 0.0)
                              else "trigger 3 came first"))
    plan.expect_event(tp.EVENT_CAMERA_REJOINED, 3, None, "frame 3, the first clean frame after "
                      "the PCLK was held", after_trigger=3, within_ns=frame_time)
    for frame in (3, 4):
        for camera in range(4):
            plan.wait_frame(camera, frame, 3 * frame_time)
            plan.complete.add((camera, frame))
    plan.send_list(3, 4, plan.keypoints(3, 4, 30), "accept")
    plan.wait_done(4 * MS)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.read(tp.REG_CAMERA_STATUS0 + 12, "CAMERA_STATUS3 at the end",
              camera_status_check(4, fault=0x01, drops=2))
    plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES at the end", 0)
    plan.wait_replies(200 * US)
    return plan


# Camera soft resets of reset_lines: camera and reset landing in PCLK cycles into line
# RESET_LINE, one a frame from frame 9 on. RESET_LATENCY_PCLK: the PCLK cycles from the
# wait_pclk that starts the SOFT_RESET write to the capture reset, as the notes of
# +watch_cameras measured it.
CAMERA_RESETS = ((1, 2), (1, 10), (1, 20), (2, 30), (2, 40), (3, 20))
RESET_LINE = 16
RESET_LATENCY_PCLK = 4
STALL_LINES = 7.0
SDRAM_RESETS_US = (50, 200, 400)


def packet_after_reset_check(camera: int, frame: int,
                             line: int) -> Callable[[object], Optional[str]]:
    """The live PIXEL_LINE of ``line`` of the camera's frame had not wholly left when the
    camera's capture reset rose (+watch_cameras): its last word crossed the bridge pins after
    the reset, within 20 us (the records of a rejected list hold each line behind up to eight
    core packets, about 11 us for a round of four cameras)."""
    def check(trace: object) -> Optional[str]:
        prefix = f"camera {camera} capture reset at sensor frame {frame} count "
        landed = [moment for moment, text in trace.notes if text.startswith(prefix)]
        ends = [moment for _, moment, w in trace.packets(tp.PACKET_PIXEL_LINE)
                if (w[0] >> 16) & 3 == camera and w[0] & 0xFFFF == line
                and w[1] & 0xFFFF == frame and not (w[0] >> 19) & 1]
        if len(landed) != 1 or len(ends) != 1:
            return f"{len(landed)} capture resets and {len(ends)} packets of the line"
        after = ends[0] - landed[0]
        if not 0.0 < after <= 20000.0:
            return f"its last word crossed the pins {after / 1e3:+.3f} us after the reset"
        return None
    return check


def stored_check(frames: int) -> Callable[[int, tp.ReadContext], Optional[str]]:
    """CAMERA_STATUS counts exactly ``frames`` frames stored, with no fault and no drop."""
    def check(value: int, context: tp.ReadContext) -> Optional[str]:
        if value != frames << 16:
            return (f"frames stored {value >> 16}, drops {(value >> 8) & 0xFF}, fault "
                    f"0x{value & 0xFF:02x}; expected {frames} stored, no drop, no fault")
        return None
    return check


def reset_lines(directory: pathlib.Path, seed: int, sdram: bool = True) -> tp.Plan:
    """Resets that meet live pixel lines, on 640 x 64 frames with the four pixel clocks in
    phase and the host never stalling (Specification, section Cameras, frame ring storage and
    SDRAM, Camera capture and Resets; Interface specification, sections Resets and Pixel
    line):

    * an SDRAM-domain reset 50, 200 and 400 us after the triggers of frames 2, 4 and 6: every
      camera's 64 live lines of the frame arrive exactly as sent with the lost bit clear, only
      the frame's storage is aborted (EVENT FRAME_ABORTED of every camera and EVENT
      SDRAM_RESET; a REPLAY of the frame answered by FRAME_NA, a list of it FRAME_NA), the
      next frame streams and is stored (CAMERA_STATUS counts frames 0, 1, 3, 5 and 7 stored;
      frame 7 replays whole and a list of it is served), LOST_LINES stays 0;
    * a camera soft reset landing 2 to 40 PCLK cycles into line 16 of frames 9 to 14 of the
      camera, meant to meet the camera's PIXEL_LINE of line 15 in its pixel FIFO or leaving
      it (checked at the bridge pins: the packet's last word crosses them after the reset):
      lines 0 to 15 of the camera's frame arrive exactly as sent, none after them, EVENT
      FRAME_ABORTED of the frame, the other cameras' frames whole, and the camera back on its
      next frame (frame 15 stored, a REPLAY and a list of it)."""
    plan = tp.Plan("reset_lines", directory, frame_lines=64, images=8, trigger_period=264_000,
                   seed=seed)
    plan.build_name = "short8"     # 640 x 64, eight images: the model of resets and faults
    plan.line_wait_cycles = tp.LINE_WAIT_FT_CYCLES
    plan.plusargs = ["+watch_cameras"]
    plan.limit_ns = 44 * MS
    frame_time = plan.trigger_period / tp.CORE_MHZ * US
    for camera in range(1, 4):
        plan.clocks[f"pix{camera}"] = plan.clocks["pix0"]

    plan.cmd("wait_ns 40000")
    plan.write(tp.REG_TRIGGER_PERIOD, plan.trigger_period)
    plan.write(tp.REG_FRAME_TIMEOUT, plan.trigger_period)
    for camera in range(4):
        plan.wait_frame(camera, 1, 4 * frame_time)
        plan.complete.update({(camera, 0), (camera, 1)})

    if sdram:
        # SDRAM-domain resets in mid-frame; each frame after one streams and is stored
        for number, (frame, after_us) in enumerate(zip((2, 4, 6), SDRAM_RESETS_US)):
            plan.cmd(f"wait_trigger {frame + 1} {int(3 * frame_time)}")
            plan.cmd(f"wait_ns {int(after_us * US)}")
            plan.cmd("reinit 1")
            plan.cmd(f"mark sdram_reset_{frame}")
            plan.soft_reset(1 << tp.SOFT_RESET_SDRAM)
            plan.cmd(f"wait_probe {tp.PROBE_SDR} 1 100000")
            plan.cmd(f"wait_probe {tp.PROBE_SDR} 0 100000")
            plan.cmd("wait_ns 100000")
            plan.cmd("reinit 0")
            plan.expect_event(tp.EVENT_SDRAM_RESET, 0, None,
                              f"SDRAM initialized again in frame {frame}", after_trigger=frame,
                              within_ns=frame_time)
            for camera in range(4):
                plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, frame,
                                  f"frame {frame} cut by the SDRAM reset {after_us} us after its "
                                  f"trigger")
                plan.complete.update({(camera, frame), (camera, frame + 1)})
            for camera in range(4):
                plan.wait_frame(camera, frame + 1, 3 * frame_time)
            plan.replay(number, frame, False, 0)
            plan.send_list(number + 1, frame, plan.keypoints(number + 1, frame, 12), "frame_na")

        # frame 7 committed: frames 0, 1, 3, 5 and 7 stored on every camera; frame 7 replays
        # whole and a list of it is served during frame 8
        plan.cmd("wait_ns 300000")
        for camera in range(4):
            plan.read(tp.REG_CAMERA_STATUS0 + 4 * camera,
                      f"CAMERA_STATUS{camera} after the SDRAM resets", stored_check(5))
        plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES after the SDRAM resets", 0)
        plan.replay(3, 7, True, 2 * frame_time)
        plan.send_list(0, 7, plan.keypoints(0, 7, 30), "accept")
        plan.wait_done(2 * MS)
        plan.wait_replies(100 * US)
        for camera in range(4):
            plan.wait_frame(camera, 8, 3 * frame_time)
            plan.complete.add((camera, 8))

    # camera soft resets while line 15 waits in or leaves the pixel FIFO: the host stops
    # reading the bridge STALL_LINES lines before line 16, so that the bridge's 4,096-word
    # buffer fills with the four cameras' lines (about 19.4 words a us) shortly after line 15
    # ends and holds the packets of line 15 in the pixel FIFOs; the host reads again 2 us after
    # the reset
    first = 9 if sdram else 2
    for number, (camera, offset) in enumerate(CAMERA_RESETS):
        frame = first + number
        plan.cmd(f"wait_pclk {camera} {frame} {int(21 + 800 * (RESET_LINE - STALL_LINES))} "
                 f"{int(3 * frame_time)}")
        plan.cmd("stall_on")
        count = 21 + 800 * RESET_LINE + offset - RESET_LATENCY_PCLK
        plan.cmd(f"wait_pclk {camera} {frame} {count} {int(3 * frame_time)}")
        plan.soft_reset(1 << (tp.SOFT_RESET_CAMERA + camera))
        plan.cmd("wait_ns 2000")
        plan.cmd("stall_off")
        plan.trace_checks.append((
            f"camera {camera} reset aimed {offset} PCLK cycles into line {RESET_LINE} of frame "
            f"{frame} lands 2 to 40 cycles into it",
            reset_landing_check(camera, frame, RESET_LINE, 2, 40)))
        plan.trace_checks.append((
            f"camera {camera} line {RESET_LINE - 1} of frame {frame} not yet out of the pixel "
            f"FIFO when the reset landed",
            packet_after_reset_check(camera, frame, RESET_LINE - 1)))
        plan.cut_at[(camera, frame)] = RESET_LINE
        plan.expect_event(tp.EVENT_FRAME_ABORTED, camera, frame,
                          f"frame {frame} cut by the camera reset")
        for other in range(4):
            plan.wait_frame(other, frame, 3 * frame_time)
    last = first + len(CAMERA_RESETS)
    for camera in range(4):
        plan.wait_frame(camera, last, 3 * frame_time)
        for frame in range(first, last + 1):
            if (camera, frame) not in plan.cut_at:
                plan.complete.add((camera, frame))
    plan.replay(1, first, False, 0)
    plan.cmd("wait_ns 300000")
    plan.replay(1, last, True, 2 * frame_time)
    plan.send_list(1, last, plan.keypoints(1, last, 30), "accept")
    plan.wait_done(4 * MS)
    plan.read_exact(tp.REG_LOST_LINES, "LOST_LINES at the end", 0)
    plan.read_exact(tp.REG_STATUS, "STATUS at the end", 0x90F, mask=0x9FF)
    plan.wait_replies(200 * US)
    return plan

SCENARIOS: dict[str, Callable[[pathlib.Path, int], tp.Plan]] = {
    "short": short,
    "resets": resets,
    "faults": faults,
    "replay_reset": replay_reset,
    "replay_cut": replay_cut,
    "replay_burst": replay_burst,
    "replay_flood": replay_flood,
    "replay_flood64": lambda directory, seed: replay_flood(directory, seed, frame_lines=64),
    "host_rules": host_rules,
    "dead_clock": dead_clock,
    "reset_lines": reset_lines,
    "full": full,
    "full1": lambda directory, seed: full(directory, seed, cameras=1),
    "rate": rate,
}
for _name in detector.LAYOUTS:
    SCENARIOS[_name] = (lambda name: lambda directory, seed: full(directory, seed,
                                                                  layout=name))(_name)
SCENARIOS["lines45"] = lambda directory, seed: layout45(directory, seed, "lines")
SCENARIOS["one_line45"] = lambda directory, seed: layout45(directory, seed, "one_line")
