# ------------------------------------------------------------------------------------------------
# make_vectors.py : keypoint lists and expected records for the host link testbench
# ------------------------------------------------------------------------------------------------
"""Keypoint lists for tb_host_link and the records the host link itself must send for them.

Usage::

    python3 tb/host_link/make_vectors.py OUT_FILE

The arrival status of every entry and the words of every record come from the bit-exact model
(``entry_status``, ``record_words``), so the testbench checks the list parser against it.
Specification, sections Data formats and Host link.

The output is one hexadecimal word a line, for ``$readmemh``. Each list is a block::

    {A5, camera, N}  {delivered, frame}  {list status << 16}
    then N entries of 23 words: x16 | y16 << 16, scale | id << 16, expected status,
    and the 20 words of the record the host link sends when it answers the entry itself

and the file ends with FFFFFFFF. The list status is 0 for a list the ring manager accepts, or
FRAME_NA or DUPLICATE. For an entry with arrival status OK the record given is the ABORTED one
(the lane answers it normally). Entries at or after ``delivered`` are never sent and expect
TRUNCATED with zero echo fields.
"""

from __future__ import annotations

import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import surf_bitexact as bx  # noqa: E402
from model.keypoints import Keypoints  # noqa: E402


@dataclass
class ListCase:
    """One keypoint list of the testbench and how the ring manager answers it."""

    camera: int
    frame: int
    entries: int
    list_status: int = bx.STATUS_OK
    delivered: int | None = None
    status_cases: bool = False
    seed: int = 0


CASES: list[ListCase] = [
    ListCase(0, 10, 40, status_cases=True, seed=1),                  # 0 valid and rejected
    ListCase(1, 11, 801, seed=2),                                    # 1 over the limit
    ListCase(0, 10, 12, list_status=bx.STATUS_DUPLICATE, seed=3),    # 2 duplicate
    ListCase(2, 99, 15, list_status=bx.STATUS_FRAME_NA, seed=4),     # 3 frame not available
    ListCase(3, 12, 50, delivered=20, seed=5),                       # 4 cut, idle time-out
    ListCase(3, 13, 30, delivered=10, seed=6),                       # 5 cut, link reset
    ListCase(2, 14, 25, list_status=bx.STATUS_FRAME_NA, seed=7),     # 6 engine disabled
    ListCase(1, 15, 30, seed=8),                                     # 7 frame committed late
    ListCase(1, 16, 30, seed=9),                                     # 8 frame fails waiting
    ListCase(0, 20, 200, seed=10),                                   # 9 lane reset
    ListCase(1, 21, 200, seed=11),                                   # 10 lane reset
    ListCase(2, 22, 200, seed=12),                                   # 11 SDRAM reset
] + [
    ListCase(k % 4, 30 + k, 100, seed=20 + k) for k in range(6)     # 12..17 stall, no buffer
] + [
    ListCase(0, 40, 0, seed=30),                                     # 18 empty list
    ListCase(3, 42, 10, seed=31),                                    # 19 reset before d_done
    ListCase(0, 50, 12, seed=32),                                    # 20 reset, LIST_DONE end
    ListCase(0, 51, 12, seed=33),                                    # 21 reset after it
] + [
    ListCase(2, 60 + d, 20, seed=40 + d) for d in range(7)          # 22..28 slot fails waiting
]


def keypoints(case: ListCase) -> Keypoints:
    """Random entries over the frame, about one in ten out of range, plus the status cases."""
    rng = np.random.default_rng(case.seed)
    count = case.entries
    x16 = rng.integers(0, 10240, count)
    y16 = rng.integers(0, 7680, count)
    scale = rng.integers(76, 181, count)
    identifier = rng.integers(0, 65536, count)
    bad = rng.random(count)
    x16[bad < 0.03] = rng.integers(10240, 65536, int(np.sum(bad < 0.03)))
    y16[(bad >= 0.03) & (bad < 0.05)] = 7680
    scale[(bad >= 0.05) & (bad < 0.08)] = rng.choice([0, 75, 181, 255],
                                                     int(np.sum((bad >= 0.05) & (bad < 0.08))))
    if case.status_cases:
        x16[:6] = [10240, 100, 100, 100, 100, 100]
        y16[:6] = [100, 7680, 100, 100, 100, 100]
        scale[:6] = [100, 100, 75, 76, 180, 181]
    return Keypoints(x16, y16, scale, identifier)


def block(case: ListCase) -> list[int]:
    """Words of one list block."""
    kp = keypoints(case)
    delivered = case.entries if case.delivered is None else case.delivered
    status = bx.entry_status(kp)
    if case.list_status != bx.STATUS_OK:
        status[:] = case.list_status
    status[delivered:] = bx.STATUS_TRUNCATED

    # the record the host link sends when it answers an entry itself
    record_status = np.where(status == bx.STATUS_OK, bx.STATUS_ABORTED, status)
    cut = np.arange(case.entries) >= delivered
    zero = np.zeros(case.entries, dtype=np.int64)
    words = bx.record_words(np.where(cut, zero, kp.identifier), case.frame, case.camera, 0,
                            record_status, np.where(cut, zero, kp.scale),
                            np.where(cut, zero, kp.x16), np.where(cut, zero, kp.y16), 0,
                            np.arange(case.entries),
                            np.zeros((case.entries, bx.DESCRIPTOR_BYTES), dtype=np.int64))

    out = [(0xA5 << 24) | (case.camera << 16) | case.entries,
           (delivered << 16) | case.frame,
           case.list_status << 16]
    for e in range(case.entries):
        out.append(int(kp.x16[e]) | (int(kp.y16[e]) << 16))
        out.append(int(kp.scale[e]) | (int(kp.identifier[e]) << 16))
        out.append(int(status[e]))
        out.extend(int(w) for w in words[e])
    return out


def main(argv: list[str]) -> int:
    """Write the vector file named on the command line."""
    if len(argv) != 2:
        print(__doc__)
        return 2
    words: list[int] = []
    for case in CASES:
        words.extend(block(case))
    words.append(0xFFFFFFFF)
    path = pathlib.Path(argv[1])
    path.parent.mkdir(parents=True, exist_ok=True)
    header = "// generated by tb/host_link/make_vectors.py from model/surf_bitexact.py\n"
    path.write_text(header + "".join("%08x\n" % (w & 0xFFFFFFFF) for w in words))
    print("%s: %d lists, %d words" % (path, len(CASES), len(words)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
