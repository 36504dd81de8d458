# ------------------------------------------------------------------------------------------------
# top_plan.py : scenario plan, stimulus files and expected results
# ------------------------------------------------------------------------------------------------
"""Plan of one top-level testbench run: the host's command file, the sensor frames, the list
packets and, for each of them, the results the engine must return.

The frames are crops of the synthetic texture of ``model.frames`` turned by a different angle
for each camera and image; frame number ``f`` of camera ``c`` shows image ``f % images``. The
keypoints come from the detector stand-in. Expected records come from the bit-exact model
(Specification, sections Algorithm in fixed point and Data formats). With ``frame_lines``
below 480 the frame is padded with zero rows to 480, which gives the same integral as the
clamp to the last stored row.
"""

from __future__ import annotations

import pathlib
from dataclasses import dataclass, field
from typing import Callable, Optional

import numpy as np

from model import detector, frames
from model import surf_bitexact as bx
from model.keypoints import Keypoints

# ================================================================================================
# Interface constants (Specification, sections Data formats and Registers)
# ================================================================================================
CORE_MHZ = 110.0
FRAME_WIDTH = 640
FRAME_HEIGHT = 480

PACKET_PIXEL_LINE = 0x01
PACKET_RECORD = 0x02
PACKET_LIST_DONE = 0x03
PACKET_REG_DATA = 0x04
PACKET_EVENT = 0x05
PACKET_LIST = 0x10

EVENT_CAMERA_DROPPED = 0x01
EVENT_CAMERA_REJOINED = 0x02
EVENT_FRAME_ABORTED = 0x03
EVENT_FRAME_DROPPED = 0x04
EVENT_SDRAM_RESET = 0x05
EVENT_FRAME_NA = 0x06
EVENT_REPLAY_BUSY = 0x07
EVENT_NAMES = {1: "CAMERA_DROPPED", 2: "CAMERA_REJOINED", 3: "FRAME_ABORTED",
               4: "FRAME_DROPPED", 5: "SDRAM_RESET", 6: "FRAME_NA", 7: "REPLAY_BUSY"}

REG_ID = 0x000
REG_VERSION = 0x004
REG_CONTROL = 0x008
REG_SOFT_RESET = 0x00C
REG_STATUS = 0x010
REG_TRIGGER_PERIOD = 0x014
REG_FRAME_NUMBER = 0x018
REG_FRAME_TIMEOUT = 0x01C
REG_CAMERA_STATUS0 = 0x020
REG_LOST_LINES = 0x030
REG_KEYPOINTS_IN = 0x034
REG_RECORDS_OUT = 0x038
REG_LATENCY_MAX = 0x03C
REG_LATENCY_LAST = 0x040
REG_SCRATCH = 0x044
REG_FRAMES_DROPPED = 0x048

ID_VALUE = 0x53555246
VERSION_VALUE = 0x00010000
CONTROL_DEFAULT = 0x000000F7

SOFT_RESET_CAMERA = 0
SOFT_RESET_LANE = 4
SOFT_RESET_SDRAM = 6
SOFT_RESET_HOST = 7

PROBE_FT = 0
PROBE_SDR = 1
PROBE_PIX = 2
PROBE_LANE = 6

# sensor model fault codes
SENSOR_CLOCK_STOP = 1
SENSOR_SHORT_LINE = 2
SENSOR_FV_STUCK = 6

LATENCY_LIMIT_MS = 14.0

# Live line wait at the outbound arbiter (Specification, section Host link, Outbound
# arbitration): from the pixel clock edge that takes a line's last pixel, at most one pixel clock
# period and seven clk_ft cycles, 12 clk_ft cycles at 24 MHz
LINE_WAIT_FT_CYCLES = 7
LINE_WAIT_LIMIT_FT_CYCLES = 12

# Clock wander: the specification gives no frequency tolerance for the sensors' pixel clocks
# (an assumed 24 MHz) or the bridge clock (100 MHz), so every one sweeps over +-200 ppm, each
# at its own rate and phase, and the shortest run (about 9 ms) sees every sweep whole. Name:
# (nominal period ns, low ppm, high ppm, sweep low-high-low in ns, phase at time 0).
CLOCK_PPM = 200.0
CLOCKS = {
    "pix0": (1000.0 / 24.0, -CLOCK_PPM, CLOCK_PPM, 4.3e6, 0.00),
    "pix1": (1000.0 / 24.0, -CLOCK_PPM, CLOCK_PPM, 5.9e6, 0.35),
    "pix2": (1000.0 / 24.0, -CLOCK_PPM, CLOCK_PPM, 7.1e6, 0.60),
    "pix3": (1000.0 / 24.0, -CLOCK_PPM, CLOCK_PPM, 3.7e6, 0.85),
    "ft": (10.0, -CLOCK_PPM, CLOCK_PPM, 2.9e6, 0.20),
}


def frame_after(a: int, b: int) -> bool:
    """Frame number ``a`` lies after ``b``, modulo 2^16."""
    distance = (a - b) & 0xFFFF
    return 0 < distance < 0x8000


# ================================================================================================
# Plan records
# ================================================================================================
@dataclass
class ListPlan:
    """One LIST packet and what the engine must return for it."""

    number: int
    camera: int
    frame: int
    keypoints: Keypoints
    disposition: str                 # accept, frame_na, duplicate, abort, any
    delivered: int                   # entries sent before the packet is cut
    file: str
    expected: dict = field(default_factory=dict)   # (camera, frame, index, id) -> [words]
    optional: bool = False           # records may be missing altogether
    lossy: bool = False              # single records and LIST_DONE may be lost (host reset)

    @property
    def entries(self) -> int:
        """Entries announced in the header."""
        return len(self.keypoints)


@dataclass
class ReadPlan:
    """One REG_READ and the check of its reply."""

    address: int
    label: str
    check: Callable[[int, "ReadContext"], Optional[str]]
    optional: bool = False           # the reply may be lost in a host link reset


@dataclass
class ReadContext:
    """What a register check may use: times of the read and the run's trace."""

    issued: float
    answered: float
    trace: "object"


@dataclass
class EventPlan:
    """An EVENT packet that must arrive at least once."""

    code: int
    camera: int
    frame: Optional[int]
    label: str
    after_trigger: Optional[int] = None   # not before this trigger pulse (numbered from 0)
    within_ns: Optional[float] = None     # and at most this long after it
    not_before_ns: float = 0.0            # and at least this long after it


# ================================================================================================
# Plan
# ================================================================================================
class Plan:
    """Commands for the host driver plus the expectations of one run."""

    def __init__(self, name: str, directory: pathlib.Path, frame_lines: int, images: int,
                 trigger_period: int, seed: int, sdram_init_wait: int = 4000,
                 picture: Optional[np.ndarray] = None,
                 pictures: Optional[dict[int, np.ndarray]] = None) -> None:
        self.name = name
        self.build_name = name        # runs with the same build options share one model
        self.directory = directory
        self.frame_lines = frame_lines
        self.images = images
        self.trigger_period = trigger_period
        self.seed = seed
        self.sdram_init_wait = sdram_init_wait
        self.limit_ns = 50.0e6
        self.commands: list[str] = []
        self.lists: list[ListPlan] = []
        self.reads: list[ReadPlan] = []
        self.events: list[EventPlan] = []
        self.tolerated_events: set[tuple[int, Optional[int]]] = set()   # code, camera
        self.complete: set[tuple[int, int]] = set()       # frames that must arrive whole
        self.loss_allowed: set[tuple[int, int]] = set()   # frames a stall may cut
        self.disturbed: set[tuple[int, int]] = set()      # frames a fault or reset cuts
        # frames a reset cuts after a known line: exactly lines 0 to L-1 arrive, flags clear
        self.cut_at: dict[tuple[int, int], int] = {}
        # lines of a disturbed frame completed with zero pixels from a column on (short line)
        self.zero_from: dict[tuple[int, int, int], int] = {}
        self.flags_unchecked: set[tuple[int, int]] = set()  # lines cut at the bridge pins
        self.replays: list[tuple[int, int, bool]] = []    # camera, frame, answered by lines
        # replays an SDRAM reset stops, camera and frame: their lines, and a cut line with frame
        # word 0, are checked by the scenario's trace checks
        self.cut_replays: set[tuple[int, int]] = set()
        self.absent: set[tuple[int, int]] = set()         # live frames of which no line may come
        # checks of the whole trace: label and a function of the trace giving a problem or None
        self.trace_checks: list[tuple[str, Callable[["object"], Optional[str]]]] = []
        # reset occurrences the pin monitor must have sampled, by domain (core, sdr, ft, pix);
        # empty: the pins are not checked (Interface specification, section Pins)
        self.pin_resets: dict[str, int] = {}
        self.pin_idle = False         # the scenario marks an idle window (pins_idle)
        self.plusargs: list[str] = []  # the scenario's own simulator options
        self.notes: list[str] = []
        self.fetch_in_flight = 0      # lane resets, first ones, that must find fetches
        # clk_ft cycles after a pixel clock period within which every live line is offered at
        # the outbound arbiter (waits.txt); 0: not checked
        self.line_wait_cycles = 0
        self.next_id = 1
        self.latency: dict[int, float] = {}
        self.done_position: dict[int, int] = {}
        self.clocks = dict(CLOCKS)
        self.meter_ns = 50.0e3        # meter samples besides those at every trigger
        self.rate_layouts: list[str] = []   # layout of each frame of a rate run
        self.rate_bars = {"descriptors": 192_000.0, "sdram_mb": 372.0, "window_mb": 372.0,
                          "frame_reads": 0.0}
        self._images = self._make_images(picture, pictures or {})

    # --------------------------------------------------------------------------------------------
    # Frames
    # --------------------------------------------------------------------------------------------
    def _make_images(self, picture: Optional[np.ndarray],
                     pictures: dict[int, np.ndarray]) -> np.ndarray:
        """Images of shape (cameras, images, frame_lines, 640); ``picture`` for all of them
        when given, ``pictures[i]`` for image ``i`` of every camera."""
        first_row = (FRAME_HEIGHT - self.frame_lines) // 2
        result = np.zeros((4, self.images, self.frame_lines, FRAME_WIDTH), dtype=np.uint8)
        for camera in range(4):
            for image in range(self.images):
                if picture is not None or image in pictures:
                    chosen = pictures.get(image, picture)
                    result[camera, image] = chosen[first_row:first_row + self.frame_lines]
                    continue
                degrees = 7.0 * (4 * image + camera) + 3.0
                full = frames.frame(self.seed, degrees)
                result[camera, image] = full[first_row:first_row + self.frame_lines]
        return result

    def image(self, camera: int, frame: int) -> np.ndarray:
        """The frame the sensor of ``camera`` delivers for frame number ``frame``."""
        return self._images[camera, frame % self.images]

    def padded(self, camera: int, frame: int) -> np.ndarray:
        """The frame padded with zero rows to 480 lines, as the bit-exact model takes it."""
        result = np.zeros((FRAME_HEIGHT, FRAME_WIDTH), dtype=np.int64)
        result[:self.frame_lines] = self.image(camera, frame)
        return result

    def keypoints(self, camera: int, frame: int, count: int) -> Keypoints:
        """The ``count`` strongest detector keypoints of the frame."""
        found = detector.detect(self.image(camera, frame), limit=max(count, 1))
        if len(found) < count:
            extra = detector.layout_spread(seed=self.seed + camera, count=count - len(found))
            keep = extra.y16 < 16 * self.frame_lines
            found = Keypoints.concat([found, extra.subset(np.flatnonzero(keep))])
        return found.subset(np.arange(min(count, len(found))))

    # --------------------------------------------------------------------------------------------
    # Commands
    # --------------------------------------------------------------------------------------------
    def cmd(self, text: str) -> None:
        """One line of the host driver's command file."""
        self.commands.append(text)

    def write(self, address: int, data: int) -> None:
        """REG_WRITE."""
        self.cmd(f"reg_write {address:x} {data & 0xFFFFFFFF:x}")

    def read(self, address: int, label: str,
             check: Callable[[int, ReadContext], Optional[str]], optional: bool = False) -> None:
        """REG_READ with the check of its reply."""
        self.cmd(f"reg_read {address:x}")
        self.reads.append(ReadPlan(address, label, check, optional))

    def read_exact(self, address: int, label: str, value: int, mask: int = 0xFFFFFFFF) -> None:
        """REG_READ whose reply must equal ``value`` under ``mask``."""
        def check(reply: int, context: ReadContext) -> Optional[str]:
            if reply & mask != value & mask:
                return f"read 0x{reply:08x}, expected 0x{value:08x} under mask 0x{mask:08x}"
            return None
        self.read(address, label, check)

    def soft_reset(self, bits: int) -> None:
        """SOFT_RESET write."""
        self.write(REG_SOFT_RESET, bits)

    def wait_replies(self, timeout_ns: float) -> None:
        """Wait until every read so far has its reply."""
        self.cmd(f"wait_replies {len(self.reads)} {int(timeout_ns)}")

    def wait_done(self, timeout_ns: float) -> None:
        """Wait until every list so far has its LIST_DONE."""
        self.cmd(f"wait_done {len(self.lists)} {int(timeout_ns)}")

    def wait_frame(self, camera: int, frame: int, timeout_ns: float) -> None:
        """Wait until the last line of the frame has reached the host."""
        self.cmd(f"wait_frame {camera} {frame} {int(timeout_ns)}")

    # --------------------------------------------------------------------------------------------
    # Lists
    # --------------------------------------------------------------------------------------------
    def send_list(self, camera: int, frame: int, keypoints: Keypoints, disposition: str,
                  deliver: Optional[int] = None, idle_ns: float = 0.0,
                  optional: bool = False, lossy: bool = False) -> ListPlan:
        """A LIST packet, cut after ``deliver`` entries when given (Specification, section
        Data formats, Keypoint list)."""
        number = len(self.lists)
        ids = (self.next_id + np.arange(len(keypoints))) & 0xFFFF
        self.next_id += 1024
        keypoints = Keypoints(keypoints.x16, keypoints.y16, keypoints.scale, ids)
        delivered = len(keypoints) if deliver is None else deliver
        name = f"list{number:02d}.hex"
        plan = ListPlan(number, camera, frame, keypoints, disposition, delivered, name,
                        optional=optional, lossy=lossy)
        self._write_list(plan)
        self._expect_list(plan)
        self.lists.append(plan)
        if deliver is None:
            self.cmd(f"send {name}")
        else:
            self.cmd(f"send {name} {2 + 2 * deliver}")
            self.cmd("cut")
            self.cmd(f"wait_ns {int(idle_ns)}")
        return plan

    def _write_list(self, plan: ListPlan) -> None:
        kp = plan.keypoints
        words = [(PACKET_LIST << 24) | ((plan.camera & 3) << 16) | (plan.entries & 0xFFFF),
                 plan.frame & 0xFFFF]
        for e in range(plan.entries):
            words.append(((int(kp.y16[e]) & 0xFFFF) << 16) | (int(kp.x16[e]) & 0xFFFF))
            words.append(((int(kp.identifier[e]) & 0xFFFF) << 16) | (int(kp.scale[e]) & 0xFF))
        text = "".join(f"{w:08x}\n" for w in words)
        (self.directory / plan.file).write_text(text)

    def _expect_list(self, plan: ListPlan) -> None:
        kp = plan.keypoints
        camera, frame = plan.camera, plan.frame
        count = plan.entries
        alternatives: list[list[tuple[int, ...]]] = [[] for _ in range(count)]
        if plan.disposition in ("accept", "abort", "any"):
            result = bx.process_list(self.padded(camera, frame), kp, camera, frame)
            aborted = bx.rejected_record(kp, bx.STATUS_ABORTED, camera, frame)
            computed = np.isin(result.status, [bx.STATUS_OK, bx.STATUS_NO_GRADIENT])
            for e in range(count):
                alternatives[e].append(tuple(int(w) for w in result.words[e]))
                if plan.disposition in ("abort", "any") and computed[e]:
                    alternatives[e].append(tuple(int(w) for w in aborted[e]))
            if plan.disposition == "any":
                frame_na = bx.rejected_record(kp, bx.STATUS_FRAME_NA, camera, frame)
                for e in range(count):
                    alternatives[e].append(tuple(int(w) for w in frame_na[e]))
        else:
            status = bx.STATUS_FRAME_NA if plan.disposition == "frame_na" else bx.STATUS_DUPLICATE
            rejected = bx.rejected_record(kp, status, camera, frame)
            for e in range(count):
                alternatives[e].append(tuple(int(w) for w in rejected[e]))

        # entries announced and never delivered echo nothing
        if plan.delivered < count:
            missing = np.arange(plan.delivered, count)
            zero = np.zeros(len(missing), dtype=np.int64)
            truncated = bx.record_words(zero, frame, camera, 0, bx.STATUS_TRUNCATED, zero, zero,
                                        zero, 0, missing, np.zeros((len(missing), 64),
                                                                   dtype=np.int64))
            for row, e in enumerate(missing):
                alternatives[e] = [tuple(int(w) for w in truncated[row])]

        for e in range(count):
            identifier = int(kp.identifier[e]) if e < plan.delivered else 0
            plan.expected[(camera, frame & 0xFFFF, e, identifier)] = alternatives[e]

    # --------------------------------------------------------------------------------------------
    # Other expectations
    # --------------------------------------------------------------------------------------------
    def expect_event(self, code: int, camera: int, frame: Optional[int], label: str,
                     after_trigger: Optional[int] = None,
                     within_ns: Optional[float] = None, not_before_ns: float = 0.0) -> None:
        """An EVENT that must arrive, between ``not_before_ns`` and ``within_ns`` after trigger
        ``after_trigger`` when given."""
        self.events.append(EventPlan(code, camera, frame, label, after_trigger, within_ns,
                                     not_before_ns))

    def replay(self, camera: int, frame: int, answered: bool, timeout_ns: float) -> None:
        """REPLAY; the frame's lines come back when ``answered``, else EVENT FRAME_NA."""
        self.cmd(f"replay {camera} {frame}")
        self.replays.append((camera, frame, answered))
        if answered:
            self.cmd(f"wait_replay {camera} {frame} {int(timeout_ns)}")
        else:
            self.expect_event(EVENT_FRAME_NA, camera, frame, f"replay of absent frame {frame}")

    # --------------------------------------------------------------------------------------------
    # Files
    # --------------------------------------------------------------------------------------------
    def write_files(self) -> None:
        """scenario.txt and the sensor frames."""
        lines = [f"# scenario {self.name}, seed {self.seed}, generated by tb/top/run_top.py"]
        lines += self.commands + ["finish"]
        (self.directory / "scenario.txt").write_text("\n".join(lines) + "\n")
        for camera in range(4):
            words = self._images[camera].reshape(-1, 4).astype(np.uint32)
            packed = (words[:, 0] | (words[:, 1] << 8) | (words[:, 2] << 16)
                      | (words[:, 3] << 24))
            text = "\n".join(f"{w:08x}" for w in packed.tolist())
            (self.directory / f"image_c{camera}.hex").write_text(text + "\n")
