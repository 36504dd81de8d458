# ------------------------------------------------------------------------------------------------
# rate_layout.py : rate-run keypoints over every row band
# ------------------------------------------------------------------------------------------------
"""Keypoint layout of the rate run, whose O and D runs fetch every row of every frame.

The frame is cut into ``bands`` row bands and each band into ``count / bands`` column cells,
one keypoint a cell at a random point of it and a random scale over 1.2 .. 2.8, the list in a
random order as a detector's strength order would give it. The cells of the outer ring keep
their keypoint in the third of the cell next to the frame edge, so that windows reach row 0,
row 479 and both edge words. Neighbouring windows then share rows and words everywhere, the
O run's components merge into one rectangle of the whole frame, and a first D sweep builds
rows 0 to 479 over every word (Specification, section Lane scheduling, builders and normalizer,
Stripe builders, O stage and D stage). ``fetch_cover`` predicts those fetches with the schedule
model's windows and components.

``second_share`` picks, among ``candidates`` points a cell, keypoints whose orientation has a
second window that qualifies (Specification, section Algorithm in fixed point, Orientation)
for that share of the list, spread over the bands, and keypoints without one elsewhere; None
takes the first candidate of every cell, whatever its second window.
"""

from __future__ import annotations

from dataclasses import dataclass
from typing import Optional

import numpy as np

from model import latency
from model import surf_bitexact as bx
from model.keypoints import Keypoints

FRAME_WIDTH = 640
FRAME_HEIGHT = 480
WORDS_PER_ROW = FRAME_WIDTH // 4
SCALE_MIN = 1.2
SCALE_MAX = 2.8
EDGE_SHARE = 1.0 / 3.0            # outer cells: keypoint within this share of the edge


@dataclass
class Cover:
    """Rows and words the lane's builders fetch for one list, by the schedule model."""

    o_rows: int                   # rows of the O run
    o_words: int                  # SDRAM words of the O run
    d_rows: int                   # rows of a first D sweep
    d_words: int


def _cell_points(rng: np.random.Generator, bands: int, columns: int,
                 candidates: int) -> tuple[np.ndarray, np.ndarray]:
    """``candidates`` random points in every cell, shape (bands * columns, candidates)."""
    band_height = FRAME_HEIGHT / bands
    cell_width = FRAME_WIDTH / columns
    band = np.repeat(np.arange(bands), columns)[:, None]
    column = np.tile(np.arange(columns), bands)[:, None]
    size = (bands * columns, candidates)

    low_y = np.where(band == bands - 1, 1.0 - EDGE_SHARE, 0.0)
    high_y = np.where(band == 0, EDGE_SHARE, 1.0)
    low_x = np.where(column == columns - 1, 1.0 - EDGE_SHARE, 0.0)
    high_x = np.where(column == 0, EDGE_SHARE, 1.0)
    y = (band + low_y + (high_y - low_y) * rng.random(size)) * band_height
    x = (column + low_x + (high_x - low_x) * rng.random(size)) * cell_width
    return np.minimum(x, FRAME_WIDTH - 1.0 / 16.0), np.minimum(y, FRAME_HEIGHT - 1.0 / 16.0)


def row_bands(seed: int, count: int = 800, bands: int = 20,
              second_share: Optional[float] = None, image: Optional[np.ndarray] = None,
              candidates: int = 6) -> Keypoints:
    """``count`` keypoints, one a cell of ``bands`` row bands, in random list order."""
    if count % bands:
        raise ValueError(f"{count} keypoints do not fill {bands} bands evenly")
    columns = count // bands
    rng = np.random.default_rng(seed)
    x, y = _cell_points(rng, bands, columns, candidates if second_share is not None else 1)
    scale = rng.uniform(SCALE_MIN, SCALE_MAX, x.shape)
    pick = np.zeros(count, dtype=np.int64)

    if second_share is not None:
        if image is None:
            raise ValueError("a second-window share needs the frame")
        cells = np.arange(count)
        flat = Keypoints.from_positions(x.reshape(-1), y.reshape(-1), scale.reshape(-1))
        result = bx.orient(bx.stripe_integral(image), flat.x16, flat.y16, flat.scale)
        qualifies = result.second_valid.reshape(count, -1)
        wanted = int(round(second_share * count))
        able = cells[qualifies.any(axis=1)]
        if len(able) < wanted:
            raise ValueError(f"{len(able)} cells hold a keypoint with a second window, "
                             f"{wanted} wanted")
        chosen = able[np.round(np.linspace(0, len(able) - 1, wanted)).astype(np.int64)] \
            if wanted else np.zeros(0, dtype=np.int64)
        second = np.zeros(count, dtype=bool)
        second[chosen] = True
        for cell in cells:
            matching = np.flatnonzero(qualifies[cell] == second[cell])
            pick[cell] = matching[0] if len(matching) else 0

    cells = np.arange(count)
    keypoints = Keypoints.from_positions(x[cells, pick], y[cells, pick], scale[cells, pick])
    return keypoints.subset(rng.permutation(count))


def second_windows(keypoints: Keypoints, image: np.ndarray) -> int:
    """Keypoints of the list whose orientation has a qualifying second window."""
    result = bx.orient(bx.stripe_integral(image), keypoints.x16, keypoints.y16,
                       keypoints.scale)
    return int(np.count_nonzero(result.second_valid))


def fetch_cover(keypoints: Keypoints) -> Cover:
    """Rows and words of the O run and of a first D sweep of one list (Specification, section
    Lane scheduling, builders and normalizer, Stripe builders): the O run over the components
    of the orientation windows, the D sweep from the first cell row of the list at angle 0,
    the nearest any angle comes to row 0, over the components of the any-angle bounds."""
    angle = np.zeros(len(keypoints), dtype=np.int64)
    shape = latency.geometry(keypoints, angle)
    o_pass = latency.build_pass(shape.orient_top, shape.orient_bottom, shape.orient_left,
                                shape.orient_right, "run")
    d_pass = latency.build_pass(shape.bound_top, shape.bound_bottom, shape.bound_left,
                                shape.bound_right, "run", row_first=int(shape.first_top().min()))
    return Cover(len(o_pass.rows), int(o_pass.words.sum()), len(d_pass.rows),
                 int(d_pass.words.sum()))


def covers_frame(cover: Cover) -> bool:
    """Both runs fetch every word of every row."""
    whole = FRAME_HEIGHT * WORDS_PER_ROW
    return cover.o_words == whole and cover.d_words == whole and \
        cover.o_rows == FRAME_HEIGHT and cover.d_rows == FRAME_HEIGHT
