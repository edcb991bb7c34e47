#!/usr/bin/env python3
"""Foresail-FGE test case generator"""

import argparse
import os
import shutil
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fge_model as model  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
CLOCK_BUDGET = 150_000

SHRINK_RATIOS = [8, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128, 160, 192, 224, 255]
SHRINK_GAINS = [0, 16, 32, 48, 64, 96, 128, 160, 192, 208, 224, 232, 240, 248, 252, 256, 256]


class Stimulus:
    def __init__(self):
        self.items = []
        self.notes = []

    def beat(self, tdata, tuser=0, tlast=0, gap=0):
        self.items.append((gap, model.ITEM_BEAT, tdata, tuser, tlast))

    def config(self, writes, gap=0):
        for index, (address, value) in enumerate(writes):
            last = 1 if index == len(writes) - 1 else 0
            self.beat((address << 24) | (value & 0xFFFFFF), 1, last, gap if index == 0 else 0)

    def read(self, names, gap=0):
        self.config([(model.READ_ADDRESS, name) for name in names], gap)

    def rec_ready(self, value, gap=0):
        self.items.append((gap, model.ITEM_REC_READY, value, 0, 0))

    def dn_ready(self, value, gap=0):
        self.items.append((gap, model.ITEM_DN_READY, value, 0, 0))

    def dn_hold(self, clocks):
        self.dn_ready(0)
        self.dn_ready(1, gap=clocks)

    def reset(self, clocks):
        assert clocks >= 4
        self.items.append((clocks, model.ITEM_RESET, 0, 0, 0))

    def plane(self, samples, code, first=False, count=None, gaps=None, tlast_at=None, holds=None):
        """Send a plane in raster order; return the item index of its first beat."""
        start = len(self.items)
        values = np.asarray(samples).reshape(-1)
        total = values.size if count is None else count
        user = code << 2
        last_index = total - 1 if tlast_at is None else tlast_at
        gaps = gaps or {}
        holds = holds or {}
        for index in range(total):
            if index in holds:
                self.dn_hold(holds[index])
            tuser = user | (2 if first and index == 0 else 0)
            self.items.append((gaps.get(index, 0), model.ITEM_BEAT, int(values[index]), tuser,
                               1 if index == last_index else 0))
        return start

    def frame(self, stripes):
        for number, (luma, blue, red) in enumerate(stripes):
            self.plane(luma, model.PLANE_Y, first=(number == 0))
            self.plane(blue, model.PLANE_CB)
            self.plane(red, model.PLANE_CR)


def setup(height, stripes=1, noise_y=144, noise_c=144, shift_y=3, shift_c=3, flat_y=0x80, flat_c=0x80,
          ratios_y=SHRINK_RATIOS, gains_y=SHRINK_GAINS, ratios_c=SHRINK_RATIOS, gains_c=SHRINK_GAINS):
    writes = [(0x00, height), (0x01, stripes), (0x02, noise_y), (0x03, noise_c),
              (0x04, (shift_c << 4) | shift_y), (0x05, (flat_c << 8) | flat_y)]
    writes += [(0x10 + k, ratios_y[k]) for k in range(16)]
    writes += [(0x20 + k, ratios_c[k]) for k in range(16)]
    writes += [(0x30 + i, gains_y[i]) for i in range(17)]
    writes += [(0x50 + i, gains_c[i]) for i in range(17)]
    return writes


# Content

def noise_plane(rng, height, width, mean, sigma, low=0, high=1023):
    return np.clip(np.rint(mean + rng.normal(0, sigma, (height, width))), low, high).astype(np.int64)


def texture_plane(rng, height, width, amplitude=160, sigma=3.0):
    y, x = np.mgrid[0:height, 0:width]
    plane = np.full((height, width), 512.0)
    for _ in range(4):
        fy, fx = rng.uniform(0.02, 0.2, 2)
        phase = rng.uniform(0, 2 * np.pi)
        plane += amplitude / 4 * np.sin(2 * np.pi * (fy * y + fx * x) + phase)
    plane += 0.6 * amplitude * np.sin(2 * np.pi * x / rng.uniform(9, 23))
    plane += rng.normal(0, sigma, (height, width))
    return np.clip(np.rint(plane), 0, 1023).astype(np.int64)


def flatten_regions(rng, plane, regions, mean=None, sigma=3.0):
    """Replace luma regions (row, column) of 8 x 32 samples by noise around a level."""
    for row, column in regions:
        level = mean if mean is not None else rng.integers(200, 800)
        plane[8 * row:8 * row + 8, 32 * column:32 * column + 32] = \
            noise_plane(rng, 8, 32, level, sigma)
    return plane


def strong_noise(rng, height, width, level):
    """Noise of full swing around a level, every 2 x 2 cell averaging exactly that level."""
    plane = np.empty((height, width), dtype=np.int64)
    for row in range(0, height, 2):
        for column in range(0, width, 2):
            if rng.random() < 0.8:
                swing = min(level, (1023 - level) // 3)
                pattern = np.array([3, -1, -1, -1])
            else:
                swing = min(level, 1023 - level)
                pattern = np.array([1, 1, -1, -1])
            amplitude = int(swing * rng.uniform(0.75, 1.0))
            cell = level + amplitude * rng.permutation(pattern)
            plane[row:row + 2, column:column + 2] = cell.reshape(2, 2)
    return plane


# Admission timing

RACE_MARGIN = 600


def first_race(prediction, margin=RACE_MARGIN):
    decisions = [(t, region) for t, region, _, free in prediction.nominal.decisions if free <= 1]
    for release in sorted(prediction.nominal.releases):
        near = [(t, region) for t, region in decisions if abs(t - release) < margin]
        if near:
            return release, min(near, key=lambda entry: entry[0])
    return None


def separate_decisions(stimulus, margin=RACE_MARGIN, attempts=80):
    """Delay luma bands with idle clocks until no slot release lies near a decision that it could change."""
    added = {}
    for _ in range(attempts):
        prediction = model.Prediction(stimulus.items, variants=False)
        race = first_race(prediction, margin)
        if race is None:
            break
        release, (decision, region) = race
        line = 8 * region.row + 7
        item = region.plane.items[line * region.plane.width]
        gap = release + margin - decision
        entry = stimulus.items[item]
        stimulus.items[item] = (entry[0] + gap,) + entry[1:]
        key = (region.frame.number, region.plane.stripe, line)
        added[key] = added.get(key, 0) + gap
    else:
        raise AssertionError('slot releases could not be separated from decisions')
    if added:
        text = ', '.join(f'{gap} before line {line} of frame {frame}' + (f' stripe {stripe}' if stripe else '')
                         for (frame, stripe, line), gap in sorted(added.items()))
        stimulus.notes.append(f'Idle clocks were added before luma lines so that every slot release lies at least '
                              f'{margin} clocks from any decision that it could change: {text}.')


# Cases

def case_workload():
    rng = np.random.default_rng(101)
    stimulus = Stimulus()
    stimulus.config(setup(64, flat_y=0xFF, flat_c=0xFF, noise_y=144, noise_c=144))
    luma = noise_plane(rng, 64, 256, 600, 3.0, 590, 610)
    blue = noise_plane(rng, 32, 128, 512, 3.0)
    red = noise_plane(rng, 32, 128, 470, 3.0)
    stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('One frame of one stripe, height 64: a noisy flat luma plane (mean 600, sigma 3, '
                          'clipped to 590..610) and flat chroma, sent at one beat per clock. Every luma '
                          'region is flat and every denoised luma value lies in histogram bin 9.')
    stimulus.notes.append('At one beat per clock the slot releases fall among the decisions of region rows 4 '
                          'and 7, so which regions are fitted, the skip count and the totals depend on timing '
                          'that the model does not predict exactly. Those bits are unchecked. The queue_full case '
                          'checks them fully.')

    def check(prediction):
        plane = prediction.stream.planes[0]
        assert plane.regions_flat == 64, 'every region flat'
        assert ((plane.output >> 6) == 9).all(), 'every output in bin 9'
    return stimulus, check


def case_config():
    rng = np.random.default_rng(202)
    stimulus = Stimulus()
    writes = setup(16) + [(model.READ_ADDRESS, 0x00), (model.READ_ADDRESS, 0x07), (model.READ_ADDRESS, 0xFF),
                          (model.READ_ADDRESS, 0x31)]
    stimulus.config(writes)

    # read-back burst with the records port held
    stimulus.rec_ready(0, gap=600)
    stimulus.read([0x01, 0x02, 0x04, 0x05, 0x10, 0x3F, 0x50], gap=4)
    stimulus.rec_ready(1, gap=200)

    # frame 0, height 16, with a packet inside its luma plane
    luma = texture_plane(rng, 16, 256)
    flatten_regions(rng, luma, [(0, 2), (1, 5)])
    blue = texture_plane(rng, 8, 128)
    red = texture_plane(rng, 8, 128)
    stimulus.plane(luma, model.PLANE_Y, first=True, count=5 * 256 + 40, tlast_at=-1)
    inside = [(0x00, 32), (0x02, 200), (0x31, 40), (model.READ_ADDRESS, 0x00), (model.READ_ADDRESS, 0x31)]
    stimulus.config(inside, gap=3)
    values = luma.reshape(-1)
    for index in range(5 * 256 + 40, values.size):
        stimulus.beat(int(values[index]), model.PLANE_Y << 2, 1 if index == values.size - 1 else 0)
    stimulus.plane(blue, model.PLANE_CB)
    stimulus.plane(red, model.PLANE_CR)

    # between frames
    stimulus.read([0x00], gap=20)
    stimulus.config([(0x05, 0x6080), (0x12, 33), (model.READ_ADDRESS, 0x12), (model.READ_ADDRESS, 0x05)], gap=8)

    # frame 1, height 32, read-back after its start
    luma = texture_plane(rng, 32, 256)
    flatten_regions(rng, luma, [(1, 0), (2, 7), (3, 3)])
    blue = texture_plane(rng, 16, 128)
    red = texture_plane(rng, 16, 128)
    values = luma.reshape(-1)
    stimulus.plane(values[:300], model.PLANE_Y, first=True, count=300, tlast_at=-1)
    stimulus.read([0x00, 0x05])
    for index in range(300, values.size):
        stimulus.beat(int(values[index]), model.PLANE_Y << 2, 1 if index == values.size - 1 else 0)
    stimulus.plane(blue, model.PLANE_CB)
    stimulus.plane(red, model.PLANE_CR)
    stimulus.read([0x00, 0x31, 0x99], gap=50)

    stimulus.notes.append('Two frames of one stripe. Frame 0 has height 16, set with every other register by a '
                          'packet before it. A packet inside frame 0 writes HEIGHT 32 for frame 1, and a '
                          'packet between the frames writes FLAT_MULT and RATIO_Y[2]. Read-backs: of a register '
                          'written in the same packet, of unmapped addresses (0x07, 0x99, 0xFF), before and '
                          'after each frame start. A burst of 7 read-backs while rec_tready is low fills the '
                          '4-entry queue, so 3 are dropped and counted.')

    def check(prediction):
        assert len(prediction.nominal.records[model.RECORD_READBACK]) == 21 - 3
        status = prediction.nominal.records[model.RECORD_STATUS][0]
        assert status[2] >> 48 == 3, 'three read-backs dropped'
    return stimulus, check


def case_planes():
    rng = np.random.default_rng(303)
    stimulus = Stimulus()
    stimulus.config(setup(128, stripes=2, noise_y=150, noise_c=150, flat_y=0x60, flat_c=0x60))
    stripes = []
    flat_sets = [[(1, 1), (4, 6), (9, 0), (12, 7), (15, 3)], [(2, 4), (7, 7), (11, 1), (14, 5)]]
    for flat_regions in flat_sets:
        luma = texture_plane(rng, 128, 256, amplitude=200)
        flatten_regions(rng, luma, flat_regions)
        blue = texture_plane(rng, 64, 128, amplitude=120)
        red = texture_plane(rng, 64, 128, amplitude=120)
        blue[24:40, 32:96] = noise_plane(rng, 16, 64, 300, 2.0)
        red[40:56, 0:40] = noise_plane(rng, 16, 40, 700, 2.0)
        stripes.append((luma, blue, red))
    stimulus.frame(stripes)
    stimulus.notes.append('One frame of two stripes, height 128: luma 256 x 128 and chroma 128 x 64, so that '
                          'both line-buffer address rotations wrap. Textured content with noisy flat areas '
                          '(5 flat luma regions in stripe 0, 4 in stripe 1, flat patches in chroma).')
    return stimulus, None


def case_dn_backpressure():
    rng = np.random.default_rng(404)
    stimulus = Stimulus()
    stimulus.config(setup(32))
    luma = texture_plane(rng, 32, 256)
    flatten_regions(rng, luma, [(0, 1), (1, 6), (3, 0), (3, 7)])
    blue = texture_plane(rng, 16, 128)
    red = texture_plane(rng, 16, 128)
    values = luma.reshape(-1)

    # Pick the holds, in clocks before a beat. A hold contains no beat and ends by time, because under the
    # run's random dn_tready pattern the input can stop after any beat, and a release queued behind a beat
    # would never be reached.
    drops = rng.choice(np.arange(300, values.size - 300), 40, replace=False)
    holds = {int(index): 1 for index in drops}
    holds.update({10 * 256 + 100: 2000, 15 * 256 + 8: 600, 15 * 256 + 40: 300})

    # Send the frame with a hold over the luma drain and one inside Cb
    stimulus.plane(luma, model.PLANE_Y, first=True, holds=holds)
    stimulus.dn_hold(1500)
    stimulus.plane(blue, model.PLANE_CB, holds={1000: 700})
    stimulus.plane(red, model.PLANE_CR)
    stimulus.notes.append('One frame of one stripe, height 32, with dn_tready driven by control items: 40 '
                          'single-clock drops in the luma plane, a 2000-clock hold in line 10, two holds at the '
                          'start of band 2 (600 clocks after column 7 of line 15, the beat that completes the '
                          'band, and 300 clocks 32 beats later), a 1500-clock hold over the luma drain and a '
                          '700-clock hold in line 7 of Cb. Every hold is a low item followed at once by the high '
                          'item after an idle gap of the hold length, so each hold ends by time whatever the '
                          'input accepts. Only 4 luma regions are flat, so the queue never fills and no record '
                          'field depends on timing.')
    return stimulus, None


def case_rec_backpressure():
    rng = np.random.default_rng(505)
    stimulus = Stimulus()
    stimulus.config(setup(16))
    flat_sets = [[(0, 2)], [(1, 5)], [(0, 1), (1, 6)], [], [(1, 3)]]
    for frame, flat_regions in enumerate(flat_sets):
        luma = texture_plane(rng, 16, 256)
        flatten_regions(rng, luma, flat_regions, mean=300 + 120 * frame)
        blue = noise_plane(rng, 8, 128, 500, 3.0)
        red = noise_plane(rng, 8, 128, 520, 3.0)
        if frame == 4:
            values = luma.reshape(-1)
            stimulus.plane(values, model.PLANE_Y, first=True, count=8 * 256, tlast_at=-1)
            stimulus.rec_ready(1)
            for index in range(8 * 256, values.size):
                stimulus.beat(int(values[index]), model.PLANE_Y << 2, 1 if index == values.size - 1 else 0)
            stimulus.plane(blue, model.PLANE_CB)
            stimulus.plane(red, model.PLANE_CR)
        else:
            stimulus.frame([(luma, blue, red)])
        if frame == 0:
            stimulus.rec_ready(0)
    stimulus.notes.append('Five frames of one stripe, height 16, textured luma with 1, 1, 2, 0 and 1 flat regions '
                          'in frames 0 to 4, at levels 300 to 780 so that each frame fills a different histogram '
                          'bin. rec_tready falls right after the last beat of frame 0 (before its frame end) and '
                          'rises in line 8 of frame 4, so four frame ends meet a held records port: the histograms '
                          'of frames 1 to 3 are dropped and counted, while their status records wait in the '
                          '4-entry status queue.')
    stimulus.notes.append('During the stall the fitter adds frame 0 into totals bank 0 and frame 1 into bank 1. '
                          'The first region of frame 2 then waits for bank 0, which frame 0 holds until its totals '
                          'record has been sent after the release. Frame 3 has no flat region, so the region of '
                          'frame 4 reaches the fitter as soon as frame 2 is complete and waits again for bank 0, '
                          'now held by frame 2, until frame 2 has been sent. Frame 3 sends an all-zero totals '
                          'record.')
    separate_decisions(stimulus)
    return stimulus, rec_backpressure_check


class BankProbe(model.RecordSimulator):
    """Record simulator that notes when the head region waits for a bank owned by another frame."""

    def fitter_try(self, t):
        if not self.fitter_busy and self.queue and t >= self.fitter_next:
            entry = self.queue[0]
            if entry['commit'] is not None and entry['commit'] <= t:
                owner = self.banks[entry['region'].frame.number & 1]
                if owner is not None and owner['frame'] is not entry['region'].frame:
                    entry.setdefault('blocked', (t, owner['frame'].number))
        super().fitter_try(t)


def bank_waits(prediction, fitter_shift=0, end_shift=0):
    """Return (frame, owner frame, clock the wait starts, fitter start, owner's read-out end) for each wait."""
    probe = BankProbe(prediction.stream, prediction.regions, prediction.histograms,
                      fitter_shift=fitter_shift, frame_end_shift=end_shift).run()
    readouts = {}
    totals = iter(probe.records[model.RECORD_TOTALS])
    for kind, _, end in probe.record_times:
        if kind == model.RECORD_TOTALS:
            readouts[next(totals)[0] >> 48] = end
    waits = []
    for entry in probe.admitted.values():
        if 'blocked' in entry:
            blocked, owner = entry['blocked']
            waits.append((entry['region'].frame.number, owner, blocked, entry['start'], readouts[owner]))
    return sorted(waits, key=lambda wait: wait[2])


def rec_backpressure_check(prediction):
    lumas = [p for p in prediction.stream.planes if p.code == model.PLANE_Y]
    assert [p.regions_flat for p in lumas] == [1, 1, 2, 0, 1], 'flat regions per frame'
    histograms = prediction.nominal.records[model.RECORD_HISTOGRAM]
    assert [beats[0] >> 48 for beats in histograms] == [0, 4], 'histograms of frames 0 and 4'
    statuses = prediction.nominal.records[model.RECORD_STATUS]
    assert [beats[0] >> 48 for beats in statuses] == [0, 1, 2, 3, 4], 'status of every frame'
    assert [(beats[1] >> 16) & 0xFFFF for beats in statuses] == [0, 1, 2, 3, 3], 'histograms dropped'
    totals = prediction.nominal.records[model.RECORD_TOTALS]
    assert [beats[0] >> 48 for beats in totals] == [0, 1, 2, 3, 4], 'totals in frame order'
    assert [beats[0] & 0xFFFF for beats in totals] == [1, 1, 2, 0, 1], 'regions fitted per frame'
    assert any(totals[4][1:]), 'frame 4 totals differ from zero'

    # Check that both bank waits happen at every timing the masks were taken over
    for fitter_shift in model.FITTER_SHIFTS:
        for end_shift in model.FRAME_END_SHIFTS:
            pairs = [(frame, owner) for frame, owner, *_ in bank_waits(prediction, fitter_shift, end_shift)]
            assert pairs == [(2, 0), (4, 2)], \
                f'bank waits {pairs} with fitter shift {fitter_shift} and frame end shift {end_shift}'

    figures = []
    for frame, owner, blocked, start, readout in bank_waits(prediction):
        figures.append(f'region of frame {frame} waits for bank {owner & 1} (frame {owner}) from clock {blocked}, '
                       f'frame {owner} totals record ends at clock {readout}, fitting starts at clock {start}')
    return figures


def case_queue_full():
    rng = np.random.default_rng(606)
    stimulus = Stimulus()
    stimulus.config(setup(64, flat_y=0xC0, flat_c=0x80))
    luma = np.zeros((64, 256), dtype=np.int64)
    for row in range(8):
        for column in range(8):
            luma[8 * row:8 * row + 8, 32 * column:32 * column + 32] = \
                noise_plane(rng, 8, 32, 100 + 100 * ((row + column) % 9), 4.0)
    blue = texture_plane(rng, 32, 128)
    red = texture_plane(rng, 32, 128)
    stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('One frame of one stripe, height 64, every luma region flat with a region-wise level '
                          '(100 to 900) so that the histogram spans many bins. The 8 slots fill in region row 0 '
                          'and most later regions find the queue full and are skipped.')
    separate_decisions(stimulus)
    return stimulus, None


def case_edges():
    rng = np.random.default_rng(707)
    stimulus = Stimulus()
    stimulus.config(setup(32, flat_y=0x80))
    luma = texture_plane(rng, 32, 256, amplitude=80)
    luma[0:4, :] = np.where((np.arange(256) // 3) % 2, 1000, 40)[None, :]
    luma[:24, 0:4] = 1023
    luma[:24, 252:256] = 0
    luma[24:32] = noise_plane(rng, 8, 256, 420, 3.0)
    blue = texture_plane(rng, 16, 128)
    red = texture_plane(rng, 16, 128)
    for chroma in (blue, red):
        chroma[0:4, :] = 900
        chroma[12:16, :] = np.where((np.arange(128) // 2) % 2, 950, 60)[None, :]
        chroma[:, 0:4] = 30
        chroma[:, 124:128] = 990
    stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('One frame of one stripe, height 32. The bottom luma region row (rows 24 to 31) is flat '
                          'noise around 420, so all 8 of its regions are decided in the last band and committed '
                          'in the flush, with residuals of rows 28 to 31 read again during the drain. The rest has '
                          'structure at the edges: stripes along the top rows, full-scale left and zero right '
                          'columns, and in chroma all four edges including the bottom rows.')

    def check(prediction):
        plane = prediction.stream.planes[0]
        assert plane.regions_flat == 8, 'bottom region row flat'
    return stimulus, check


def case_reset():
    rng = np.random.default_rng(808)
    stimulus = Stimulus()
    stimulus.config(setup(32))

    # frame interrupted in its Cb plane
    luma = texture_plane(rng, 32, 256)
    flatten_regions(rng, luma, [(0, q) for q in range(8)], mean=380)
    blue = texture_plane(rng, 16, 128)
    stimulus.plane(luma, model.PLANE_Y, first=True)
    stimulus.plane(blue, model.PLANE_CB, count=5 * 128 + 60, tlast_at=-1)
    stimulus.reset(12)
    stimulus.beat(77, model.PLANE_CB << 2)

    # new frame after reset
    stimulus.read([0x00, 0x30])
    stimulus.config(setup(32) + [(model.READ_ADDRESS, 0x00)])
    luma = texture_plane(rng, 32, 256)
    flatten_regions(rng, luma, [(1, 2), (2, 5), (3, 1)], mean=650)
    stimulus.frame([(luma, texture_plane(rng, 16, 128), texture_plane(rng, 16, 128))])
    stimulus.notes.append('A frame of height 32 whose luma plane (region row 0 flat, 8 regions queued and being '
                          'fitted) completes, then a reset of 12 clocks in line 5 of its Cb plane. A Cb sample '
                          'beat is offered in the first clock after reset and must be discarded. Read-backs show '
                          'the reset values, then a new configuration and a full frame (number 0) with 3 flat '
                          'regions follow. Its records must show only its own histogram and totals and counters '
                          'cleared by the reset.')

    def check(prediction):
        totals = prediction.nominal.records[model.RECORD_TOTALS]
        assert len(totals) == 1 and totals[0][0] & 0xFFFF == 3, 'only the new frame has totals'
    return stimulus, check


def case_short_planes():
    rng = np.random.default_rng(909)
    stimulus = Stimulus()
    stimulus.config(setup(32))

    def planes():
        return texture_plane(rng, 32, 256), texture_plane(rng, 16, 128), texture_plane(rng, 16, 128)

    def rest(values, code, start, count):
        for index in range(start, min(values.size, start + count)):
            stimulus.beat(int(values[index]), code << 2)

    # frame 0: early tlast in line 15 after column 7 (fill)
    luma, blue, red = planes()
    flatten_regions(rng, luma, [(0, 6), (1, 1), (1, 2)], mean=450)
    cut = 15 * 256 + 100
    stimulus.plane(luma, model.PLANE_Y, first=True, count=cut + 1, tlast_at=cut)
    rest(luma.reshape(-1), model.PLANE_Y, cut + 1, 300)

    # frame 1: early tlast in Cb line 11 before column 7
    luma, blue, red = planes()
    stimulus.plane(luma, model.PLANE_Y, first=True)
    cut = 11 * 128 + 5
    stimulus.plane(blue, model.PLANE_CB, count=cut + 1, tlast_at=cut)
    rest(blue.reshape(-1), model.PLANE_CB, cut + 1, 50)

    # frame 2: frame start in Cr line 9, which begins frame 3
    luma, blue, red = planes()
    stimulus.plane(luma, model.PLANE_Y, first=True)
    stimulus.plane(blue, model.PLANE_CB)
    stimulus.plane(red, model.PLANE_CR, count=9 * 128 + 50, tlast_at=-1)

    # frame 3: plane code 3 in luma line 19 at column 200 (fill)
    luma, blue, red = planes()
    values = luma.reshape(-1)
    stimulus.beat(int(values[0]), (model.PLANE_Y << 2) | 2)
    cut = 19 * 256 + 200
    rest(values, model.PLANE_Y, 1, cut - 1)
    stimulus.beat(int(values[cut]), 3 << 2)
    rest(values, model.PLANE_Y, cut + 1, 100)

    # frame 4: empty plane, tlast in line 3
    luma, blue, red = planes()
    cut = 3 * 256 + 30
    stimulus.plane(luma, model.PLANE_Y, first=True, count=cut + 1, tlast_at=cut)
    rest(luma.reshape(-1), model.PLANE_Y, cut + 1, 20)

    # frames 5 to 9: cuts at the column 7 boundary of a band's last line, from their own generator so that
    # the complete frame keeps its content
    boundary = np.random.default_rng(919)

    # frame 5: frame start in luma line 11 after column 7 (fill), which begins frame 6
    luma = texture_plane(boundary, 32, 256)
    stimulus.plane(luma, model.PLANE_Y, first=True, count=11 * 256 + 8, tlast_at=-1)

    # frame 6: frame start in luma line 7 at column 7 (no fill, empty plane), which begins frame 7
    luma = texture_plane(boundary, 32, 256)
    stimulus.plane(luma, model.PLANE_Y, first=True, count=7 * 256 + 7, tlast_at=-1)

    # frame 7: Cb code in luma line 11 at column 7, before column 7 is received (no fill)
    luma = texture_plane(boundary, 32, 256)
    values = luma.reshape(-1)
    stimulus.beat(int(values[0]), (model.PLANE_Y << 2) | 2)
    cut = 11 * 256 + 7
    rest(values, model.PLANE_Y, 1, cut - 1)
    stimulus.beat(int(values[cut]), model.PLANE_CB << 2)
    rest(values, model.PLANE_Y, cut + 1, 40)

    # frame 8: early tlast on column 7 of luma line 7 (fill)
    luma = texture_plane(boundary, 32, 256)
    cut = 7 * 256 + 7
    stimulus.plane(luma, model.PLANE_Y, first=True, count=cut + 1, tlast_at=cut)
    rest(luma.reshape(-1), model.PLANE_Y, cut + 1, 40)

    # frame 9: early tlast on the last column of luma line 10 (no fill)
    luma = texture_plane(boundary, 32, 256)
    cut = 11 * 256 - 1
    stimulus.plane(luma, model.PLANE_Y, first=True, count=cut + 1, tlast_at=cut)
    rest(luma.reshape(-1), model.PLANE_Y, cut + 1, 40)

    # frame 10: complete
    luma, blue, red = planes()
    flatten_regions(rng, luma, [(0, 4), (2, 0)], mean=700)
    stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('Eleven frames of height 32, one stripe. Frame 0: smp_tlast at line 15 column 100 of luma '
                          '(fill rule, bands 0 to 2 kept, flat regions (0, 6), (1, 1) and (1, 2), the last two '
                          'committed in the flush). Frame 1: smp_tlast at Cb line 11 column 5 (band 0 kept). '
                          'Frame 2: a frame start at Cr line 9 column 50 (band 0 kept); that beat begins frame 3. '
                          'Frame 3: plane code 3 at luma line 19 column 200 (fill rule, bands 0 to 3 kept). '
                          'Frame 4: smp_tlast at luma line 3 (empty plane, no output).')
    stimulus.notes.append('Frames 5 to 9 cut luma planes at the column 7 boundary of the fill rule. Frame 5: a '
                          'frame start at line 11 column 8, after column 7 was received (fill rule, bands 0 and '
                          '1 kept); that beat begins frame 6. Frame 6: a frame start at line 7 column 7, before '
                          'column 7 was received (no fill, empty plane, no output); that beat begins frame 7. '
                          'Frame 7: the Cb code at line 11 column 7, so only columns 0 to 6 were received (no '
                          'fill, band 0 kept). Frame 8: smp_tlast on column 7 of line 7 (fill rule, band 0 '
                          'kept). Frame 9: smp_tlast on column 255 of line 10, which completes line 10 and fills '
                          'nothing (band 0 kept).')
    stimulus.notes.append('Frame 10 is complete. Beats sent after each error are discarded. The short-plane '
                          'counter reaches 10.')

    def check(prediction):
        status = prediction.nominal.records[model.RECORD_STATUS]
        assert len(status) == 11 and (status[-1][1] & 0xFFFF) == 10, 'ten short planes'
        cuts = {plane.frame.index: plane for plane in prediction.stream.planes if plane.error}
        expected = {5: ('frame start inside a frame', 248, 1), 6: ('frame start inside a frame', 0, -1),
                    7: ('wrong plane code', 0, 0), 8: ('early tlast', 248, 0), 9: ('early tlast', 0, 0)}
        for index, (error, filled, band) in expected.items():
            plane = cuts[index]
            assert plane.code == model.PLANE_Y and plane.error == error, f'frame {index} error'
            assert plane.filled == filled and plane.last_band == band, f'frame {index} fill rule'
    return stimulus, check


def case_input_pauses():
    rng = np.random.default_rng(1010)
    stimulus = Stimulus()
    stimulus.config(setup(32))
    luma = texture_plane(rng, 32, 256)
    flatten_regions(rng, luma, [(0, 0), (1, 3), (3, 7)])
    blue = texture_plane(rng, 16, 128)
    red = texture_plane(rng, 16, 128)
    luma_columns = [0, 3, 4, 7, 8, 9, 15, 16, 31, 64, 127, 128, 200, 252, 255]
    chroma_columns = [0, 7, 8, 63, 100, 127]
    gaps = {}
    for number, line in enumerate(range(7, 32, 4)):
        for column in luma_columns[number % 3::2]:
            gaps[line * 256 + column] = 100
    stimulus.plane(luma, model.PLANE_Y, first=True, gaps=gaps)
    for plane in (blue, red):
        gaps = {line * 128 + column: 100 for line in (7, 11, 15) for column in chroma_columns}
        stimulus.plane(plane, model.PLANE_CB if plane is blue else model.PLANE_CR, gaps=gaps)
    stimulus.notes.append('One frame of height 32 in which smp_tvalid is held low for 100 clocks before samples '
                          'at several columns (0 to 255, including 7 and 8) of every band last line (luma lines '
                          '7, 11, ..., 31, chroma lines 7, 11, 15), so the block reader waits for input.')
    return stimulus, None


def case_saturation():
    rng = np.random.default_rng(1111)
    stimulus = Stimulus()
    gains = [0] + [511] * 16
    writes = setup(16, noise_y=16_000_000, noise_c=400, flat_y=0, flat_c=0, ratios_y=[24] * 16,
                   gains_y=gains, gains_c=[420] * 17)
    stimulus.config(writes)

    # luma: strong edges, checkerboards and the band pattern that saturates the first inverse pass
    luma = np.where(rng.random((16, 256)) < 0.5, 0, 1023).astype(np.int64)
    band = np.zeros((8, 8), dtype=np.int64)
    band[1:6] = 1023
    for column in range(0, 64, 8):
        luma[0:8, column:column + 8] = band
        luma[8:16, column + 64:column + 72] = 1023 - band
    luma[:, 128:192] = np.where(np.add.outer(np.arange(16), np.arange(64)) % 2, 1023, 0)
    luma[:, 192:224] = np.where(np.arange(32) < 16, 0, 1023)[None, :]
    blue = np.where(np.add.outer(np.arange(8) // 2, np.arange(128) // 3) % 2, 1000, 20).astype(np.int64)
    red = np.clip(np.rint(512 + 500 * np.sin(np.arange(128) / 3.0))[None, :] + rng.normal(0, 20, (8, 128)),
                  0, 1023).astype(np.int64)
    stimulus.frame([(luma, blue, red)])

    # frame 1: every region flat, with squared residuals large enough to set the high energy bits of bins 4 and 8
    writes = setup(16, noise_y=0xFFFFFF, noise_c=0xFFFFFF, shift_y=7, shift_c=7, flat_y=0xFF, flat_c=0xFF,
                   gains_y=[0] * 17, gains_c=[0] * 17)
    stimulus.config(writes, gap=20)
    luma = np.empty((16, 256), dtype=np.int64)
    for row in range(2):
        for column in range(8):
            level = int(rng.integers(530, 556)) if column == 7 else int(rng.integers(260, 291))
            luma[8 * row:8 * row + 8, 32 * column:32 * column + 32] = strong_noise(rng, 8, 32, level)
    blue = noise_plane(rng, 8, 128, 500, 20.0)
    red = noise_plane(rng, 8, 128, 420, 20.0)
    stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('Two frames of one stripe. Frame 0 has height 16, with luma gains of 511/256 above a '
                          'threshold of |c| >= 4899 (gain 0 below) and chroma gains of 420/256, on full-scale '
                          'edges, checkerboards and random binary blocks. FLAT_MULT is 0, so no block is flat and '
                          'the estimate stays at NOISE_INIT.')
    stimulus.notes.append('The first inverse pass saturates to 16 bits and the output clips at 0 and 1023. The '
                          'other saturation points cannot be reached. An AC coefficient of a 10-bit block is at '
                          'most 16368 in magnitude (row 4 of the matrix is +-64), and rnd(16368 * 511, 8) = 32672, '
                          'so shrink never saturates. After the first pass is clamped, a second-pass value is at '
                          'most rnd(32767 * 479, 10) = 15328 (479 is the largest column sum of the matrix '
                          'magnitudes), so the second pass and the horizontal overlap sum (at most 30656) never '
                          'saturate either.')
    stimulus.notes.append('Frame 1, also of height 16, has NOISE_INIT at 2^24 - 1, FLAT_MULT at its maximum and '
                          'every gain 0, so that every region is flat and every block returns its mean. Each 2 x 2 '
                          'cell of luma averages exactly its region level L: one sample lies 3a above L and three '
                          'lie a below it, or two lie a above and two a below, with a between 3/4 of its largest '
                          'legal value and that value. The denoised value therefore equals L inside a region, and '
                          'residuals of up to 3 x 254 = 762 in magnitude are possible. Region levels lie in 260 '
                          'to 290 (bin 4), and in 530 to 555 (bin 8) in the last region column. The squared '
                          'residuals carry bin 4 past 2^28 and bin 8 past 2^22 of energy. The 8 regions of region '
                          'row 0 fill the queue and are fitted, and the 8 of row 1 are skipped.')
    return stimulus, saturation_check


def saturation_check(prediction):
    figures = []
    plane = prediction.stream.planes[0]
    outputs = np.concatenate([p.output.reshape(-1) for p in prediction.stream.planes if p.frame.index == 0])
    figures.append(f'denoised values clipped at 0: {(outputs == 0).sum()}, at 1023: {(outputs == 1023).sum()}')
    samples = np.array(plane.samples, dtype=np.int64).reshape(16, 256)
    parameters = model.PlaneParameters(plane.frame.active, model.PLANE_Y)
    coefficients = model.forward_dct(model.block_view(samples))
    shrunk = model.shrink(coefficients, plane.estimates, parameters.ratios, parameters.gains)
    first = model.rnd(np.einsum('vy,...vu->...yu', model.DCT_MATRIX, shrunk), 7)
    saturated = int(((first > 32767) | (first < -32768)).sum())
    figures.append(f'first inverse pass values saturated to 16 bits: {saturated}')
    ac_only = shrunk.copy()
    ac_only[..., 0, 0] = 0
    figures.append(f'largest shrunk AC coefficient: {int(np.abs(ac_only).max())}')
    assert (outputs == 0).any() and (outputs == 1023).any(), 'output clips at both ends'
    assert saturated > 0, 'first inverse pass saturates'

    # Check the energy of frame 1. A squared residual is below 2^20, so an energy that ends at or above
    # 2^(k+1) has held bit k on its way up.
    luma = [p for p in prediction.stream.planes if p.frame.index == 1 and p.code == model.PLANE_Y][0]
    assert luma.regions_flat == 16, 'every region of frame 1 flat'
    counts, energies = prediction.histograms[1]
    for number in (4, 8):
        figures.append(f'frame 1 histogram bin {number}: count {counts[number]}, energy {energies[number]} '
                       f'(2^{np.log2(energies[number]):.2f})')
    assert energies[4] >= 1 << 28, 'bin 4 energy reaches 2^28'
    assert energies[8] >= 1 << 23, 'bin 8 energy reaches 2^23'
    return figures


def case_record_order():
    rng = np.random.default_rng(1212)
    stimulus = Stimulus()
    stimulus.config([(0x00, 16), (0x01, 1)])
    flat_frame = noise_plane(rng, 16, 256, 600, 3.0, 590, 610)
    textured_frame = texture_plane(rng, 16, 256, amplitude=200)
    for luma in (flat_frame, textured_frame, flat_frame.copy()):
        blue = texture_plane(rng, 8, 128, amplitude=120)
        red = texture_plane(rng, 8, 128, amplitude=120)
        stimulus.frame([(luma, blue, red)])
    stimulus.notes.append('Three frames of one stripe, height 16, with every other register at its reset value '
                          'and rec_tready high throughout. Frames 0 and 2 have a noisy flat luma plane, frame 1 '
                          'is textured and fits no region, so its all-zero TOTALS is ready at its frame end. The '
                          'bench checks that each frame\'s STATUS arrives before its HISTOGRAM and TOTALS.')

    def check(prediction):
        fitted = [len([region for region in prediction.nominal.fitted if region.frame.number == number])
                  for number in range(3)]
        assert fitted[0] > 0 and fitted[2] > 0, 'frames 0 and 2 fit regions'
        assert fitted[1] == 0, 'frame 1 fits no region'
        assert not prediction.nominal.status_dropped, 'no status record dropped'
        return [f'regions fitted in frames 0 to 2: {fitted}']
    return stimulus, check


CASES = {
    'workload': case_workload,
    'config': case_config,
    'planes': case_planes,
    'dn_backpressure': case_dn_backpressure,
    'rec_backpressure': case_rec_backpressure,
    'queue_full': case_queue_full,
    'edges': case_edges,
    'reset': case_reset,
    'short_planes': case_short_planes,
    'input_pauses': case_input_pauses,
    'saturation': case_saturation,
    'record_order': case_record_order,
}


# Output files

def stim_word(item):
    gap, kind, tdata, tuser, tlast = item
    assert 0 <= gap < 1 << 16
    word = gap << 48
    if kind == model.ITEM_RESET:
        word |= 1 << 47
    elif kind == model.ITEM_REC_READY:
        word |= (1 << 46) | (tdata & 1)
    elif kind == model.ITEM_DN_READY:
        word |= (1 << 45) | (tdata & 1)
    else:
        word |= (tlast << 39) | (tuser << 35) | (tdata & 0xFFFFFFFF)
    return word


def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        handle.write(''.join(f'{int(value):0{digits}x}\n' for value in values))


PLANE_NAMES = ['Y', 'Cb', 'Cr']
FILE_DIGITS = [('stim.hex', 16), ('dn.hex', 6), ('rec1.hex', 34), ('rec2.hex', 34), ('rec3.hex', 34),
               ('rec4.hex', 34)]


def verify_folder(folder):
    """Read a case folder back and check it against the file format."""
    with open(os.path.join(folder, 'counts.hex')) as handle:
        counts = [int(line, 16) for line in handle.read().splitlines()]
    assert len(counts) == 6, f'{folder}: counts.hex has {len(counts)} lines'
    for (name, digits), count in zip(FILE_DIGITS, counts):
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        assert len(lines) == count, f'{folder}/{name}: {len(lines)} lines, counts.hex says {count}'
        for number, line in enumerate(lines, 1):
            assert len(line) == digits and all(c in '0123456789abcdef' for c in line), \
                f'{folder}/{name} line {number}: {line!r}'
        if name == 'stim.hex':
            for number, line in enumerate(lines, 1):
                word = int(line, 16)
                assert not (word >> 47) & 1 or word >> 48 >= 4, f'{folder}/stim.hex line {number}: short reset'
                assert (word >> 40) & 0x1F == 0 and (word >> 32) & 7 == 0, f'{folder}/stim.hex line {number}'
        if name.startswith('rec') and lines:
            assert int(lines[-1], 16) >> 64 & 1, f'{folder}/{name}: last beat without tlast'


def describe(name, prediction, figures):
    stream = prediction.stream
    nominal = prediction.nominal
    beats = len(stream.accepted)
    lines = [f'Case {name}, generated by model/generate_cases.py from the reference model.', '']
    lines += [' '.join(note.split()) for note in prediction.notes]
    lines.append('')
    lines.append('Figures predicted by the model:')
    lines.append(f'  stimulus items {len(prediction.items)}, beats accepted {beats}, denoised beats '
                 f'{len(prediction.dn)}')
    counts = [sum(len(r) for r in nominal.records[k]) for k in (1, 2, 3, 4)]
    lines.append(f'  record beats: status {counts[0]}, histogram {counts[1]}, totals {counts[2]}, '
                 f'read-back {counts[3]}')
    lines.append(f'  last input transfer at clock {stream.accepted[-1] if stream.accepted else 0}, '
                 f'last record beat at clock {nominal.end} (clock 0 = first clock after the bench reset)')
    for plane in stream.planes:
        if plane.aborted:
            lines.append(f'  frame {plane.frame.number} {PLANE_NAMES[plane.code]} stripe {plane.stripe}: cut by reset')
            continue
        drain = plane.ready_again - plane.last_beat - 1 if plane.ready_again is not None else None
        text = f'  frame {plane.frame.number} {PLANE_NAMES[plane.code]} stripe {plane.stripe}: ' \
               f'last band {plane.last_band}'
        if plane.error:
            text += f', ended by {plane.error}'
        text += f', drain {drain} clocks'
        lines.append(text)
    flat = len([d for d in nominal.decisions])
    admitted = len([d for d in nominal.decisions if d[2]])
    lines.append(f'  flat regions {flat}, admitted {admitted}, skipped {flat - admitted}, '
                 f'fitted {len(nominal.fitted)}')
    margin = prediction.admission_margin()
    if margin is not None:
        lines.append(f'  smallest distance between a slot release and a decision with at most one slot free: '
                     f'{margin} clocks')
    if nominal.status_dropped:
        numbers = [stream.frames[index].number for index in nominal.status_dropped]
        lines.append(f'  status records dropped at the frame ends of frames {numbers}')
    lines += ['  ' + figure for figure in figures]
    masked = prediction.masked_fields()
    lines.append('')
    if masked:
        names = {1: 'status', 2: 'histogram', 3: 'totals', 4: 'read-back'}
        parts = ', '.join(f'{names[k]} {v}' for k, v in sorted(masked.items()))
        lines.append('Unchecked fields: queue admission and record order were predicted with the fitter timing '
                     'moved by -512 to +512 clocks and frame ends by -512, 0 and +512 clocks. Bits that change '
                     f'between these runs have mask 0. Beats with masked bits: {parts}.')
    else:
        lines.append('No field is timing-dependent: every bit is checked (fitter timing moved by -512 to +512 '
                     'clocks and frame ends by +-512 clocks give the same records).')
    lines.append('Clock figures assume one beat per clock where the design is ready, a control item taking '
                 'effect after its gap without using a clock, and the next item after a reset starting 2 clocks '
                 'after rst_n rises.')
    return '\n'.join(lines) + '\n'


def generate(name, root=CASES_DIRECTORY):
    started = time.time()
    stimulus, check = CASES[name]()
    prediction = model.Prediction(stimulus.items)
    prediction.notes = stimulus.notes
    figures = []
    if check is not None:
        figures = check(prediction) or []
    if prediction.nominal.end > CLOCK_BUDGET:
        raise AssertionError(f'{name}: predicted {prediction.nominal.end} clocks, budget {CLOCK_BUDGET}')
    if prediction.nominal.leftover:
        raise AssertionError(f'{name}: regions left in the queue at the end')
    seconds = time.time() - started

    folder = os.path.join(root, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    write_lines(os.path.join(folder, 'stim.hex'), [stim_word(item) for item in stimulus.items], 16)
    write_lines(os.path.join(folder, 'dn.hex'), prediction.dn, 6)
    counts = [len(stimulus.items), len(prediction.dn)]
    for kind in (1, 2, 3, 4):
        lines = prediction.record_lines(kind)
        write_lines(os.path.join(folder, f'rec{kind}.hex'), lines, 34)
        counts.append(len(lines))
    write_lines(os.path.join(folder, 'counts.hex'), counts, 8)
    with open(os.path.join(folder, 'notes.txt'), 'w') as handle:
        handle.write(describe(name, prediction, figures))
    verify_folder(folder)
    return prediction, counts, seconds


def main():
    parser = argparse.ArgumentParser(description='Write the test cases of tests/cases from the reference model.')
    parser.add_argument('--case', choices=sorted(CASES), action='append', help='generate only this case')
    parser.add_argument('--output', default=CASES_DIRECTORY, help='folder of the cases')
    parser.add_argument('--verify', action='store_true', help='only check the format of the written cases')
    arguments = parser.parse_args()
    names = arguments.case or list(CASES)

    if arguments.verify:
        for name in names:
            verify_folder(os.path.join(arguments.output, name))
            print(f'case {name}: format checked', flush=True)
        return

    print('running model self-checks', flush=True)
    model.self_check(lambda text: print('  ' + text, flush=True))

    for name in names:
        print(f'case {name}: modelling', flush=True)
        prediction, counts, seconds = generate(name, arguments.output)
        print(f'case {name}: {counts[0]} items, {counts[1]} dn beats, record beats {counts[2:]}, '
              f'{prediction.nominal.end} clocks, {seconds:.1f} s', flush=True)
    print('all cases written', flush=True)


if __name__ == '__main__':
    main()
