import argparse
import os
import sys
from collections import deque
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cie_model as cie

COPIES = 4
WINDOW = 32
CLUSTERS = 2048
SKID_DEPTH = 2
TEMPLATE_BEATS = 128
PIXEL_BEATS = 1024
PATCH_LAST_BEAT = 39 * 16 + 15
REGISTRATION_TAIL = 605  # last patch beat to offset valid, R = 1,500 unstalled
LOAD_DONE_DELAY = 2  # last pixel beat to the half being loaded
RELEASE_DELAY = 3  # end entry retired to the loader taking a pixel of that half
RESULT_DELAY = 6  # last grant to retirement, cycles 4 to 10 of the pipeline
OFFSET_SPREAD = 96  # 1/32 pixel, per copy and image


# WORKLOAD

def bank_masks(clusters, offset):
    xs = np.clip(clusters[:, 0] + offset[0], 0, cie.COORD_MAX)
    ys = np.clip(clusters[:, 1] + offset[1], 0, cie.COORD_MAX)
    ix, iy = xs >> 5, ys >> 5
    ix1, iy1 = np.minimum(ix + 1, 63), np.minimum(iy + 1, 63)
    mask = np.zeros(len(clusters), dtype=np.int64)
    for cx, cy in ((ix, iy), (ix1, iy), (ix, iy1), (ix1, iy1)):
        bank = 2 * ((cy >> 1) & 1) + ((cx >> 2) & 1)
        mask |= 1 << bank
    return [int(value) for value in mask]


def make_workload(seed, images, clusters=CLUSTERS, copies=COPIES):
    """Uniform clusters and random offsets: each image's positions and each copy's offsets."""
    rng = np.random.default_rng(seed)
    positions = []
    offsets = []
    for _ in range(images):
        positions.append(rng.integers(0, cie.COORD_MAX + 1, size=(clusters, 2)))
        offsets.append([tuple(rng.integers(-OFFSET_SPREAD, OFFSET_SPREAD + 1, size=2)) for _ in range(copies)])
    return positions, offsets


def chain_stream(positions, offsets):
    """Beats shared by the chain, and each copy's bank masks for every cluster of every image."""
    copies = len(offsets[0])
    beats = []  # (beat index, image, first cluster, cluster count, end)
    masks = [[] for _ in range(copies)]
    for image, clusters in enumerate(positions):
        clusters = np.asarray(clusters, dtype=np.int64).reshape(-1, 2)
        for copy in range(copies):
            masks[copy].append(bank_masks(clusters, offsets[image][copy]))
        count = max(1, (len(clusters) + 1) // 2)
        for sequence in range(count):
            taken = max(0, min(2, len(clusters) - 2 * sequence))
            beats.append((len(beats), image, 2 * sequence, taken, sequence == count - 1))
    return beats, masks


# ONE COPY

class Copy:
    def __init__(self, index, lanes, masks, hold_template, strict_next=False):
        self.index = index
        self.strict_next = strict_next
        self.masks = masks
        self.images = len(masks)
        self.hold_template = hold_template

        # coordinate input
        self.skid = deque()
        self.stage = None
        self.east = None
        self.west_take = {}

        # window entries: [image, order, mask, end, done cycle, allocation cycle, beat, idle dispatch]
        self.window = deque()
        self.waiting = deque()
        self.next_order = 0
        self.lanes = [deque() for _ in range(lanes)]

        # result output
        self.packer = deque()
        self.latencies = []

        # loader
        self.load_image = 0
        self.load_beat = 0
        self.last_template_take = -2
        self.pending_write = None
        self.image_start = [None] * self.images
        self.offset_cycle = [None] * self.images
        self.loaded_cycle = [None] * self.images
        self.release_cycle = [None] * self.images

        # record
        self.first_pop = [None] * self.images
        self.end_retire = [None] * self.images
        self.lane_cycles = 0
        self.denied_cycles = 0
        self.write_blocks = 0

    # LOADER

    def half_free(self, image, cycle):
        if image < 2:
            return True
        release = self.release_cycle[image - 2]
        return release is not None and release + RELEASE_DELAY <= cycle

    def loader_step(self, cycle):
        write_bank = self.pending_write
        self.pending_write = None
        image = self.load_image
        if image >= self.images or cycle == self.last_template_take + 1:
            return write_bank
        beat = self.load_beat
        if beat < TEMPLATE_BEATS:
            if beat == 0:
                if self.hold_template and not self.half_free(image, cycle):
                    return write_bank
                self.image_start[image] = cycle
            self.last_template_take = cycle
            self.load_beat += 1
        elif self.half_free(image, cycle):
            pixel = beat - TEMPLATE_BEATS
            row = pixel // 16
            if row % 2:
                self.pending_write = 2 * ((row // 2) % 2) + (pixel % 16) % 2
            if pixel == PATCH_LAST_BEAT:
                self.offset_cycle[image] = cycle + REGISTRATION_TAIL
            if pixel == PIXEL_BEATS - 1:
                self.loaded_cycle[image] = cycle + LOAD_DONE_DELAY
                self.load_image += 1
                self.load_beat = 0
            else:
                self.load_beat += 1
        return write_bank

    def image_ready(self, image, cycle):
        offset = self.offset_cycle[image]
        loaded = self.loaded_cycle[image]
        return offset is not None and loaded is not None and offset <= cycle and loaded <= cycle

    # LANES AND ARBITER

    def arbitrate(self, write_bank):
        """Lanes whose current entry gets its last banks this cycle."""
        owner = [None] * 4
        for lane in self.lanes:
            if lane:
                entry = lane[0]
                for bank in range(4):
                    if entry[2] >> bank & 1 and (owner[bank] is None or entry[1] < owner[bank][1]):
                        owner[bank] = entry
        if write_bank is not None and owner[write_bank] is not None:
            owner[write_bank] = None
            self.write_blocks += 1
        completed = []
        for lane in self.lanes:
            if not lane:
                continue
            entry = lane[0]
            granted = 0
            for bank in range(4):
                if owner[bank] is entry:
                    granted |= 1 << bank
            self.lane_cycles += 1
            if granted != entry[2]:
                self.denied_cycles += 1
            entry[2] &= ~granted
            if entry[2] == 0:
                completed.append(lane)
        return completed

    def next_register_empty(self, lane, cycle):
        if not lane:
            return True
        if len(lane) > 1:
            return False
        # An entry dispatched to an idle lane asks from the next-entry register in its first cycle.
        return not (self.strict_next and lane[0][7] == cycle - 1)

    def dispatch(self, cycle):
        """Oldest waiting entries, two at most, to lanes with an empty next-entry register."""
        moves = []
        position = 0
        for lane in self.lanes:
            if len(moves) == 2 or position == len(self.waiting):
                break
            if self.next_register_empty(lane, cycle):
                entry = self.waiting[position]
                if entry[5] >= cycle:
                    break
                moves.append((lane, entry))
                position += 1
        return moves

    def retire(self, cycle):
        retired = []
        while self.window and len(retired) < 2:
            entry = self.window[0]
            if entry[4] is None or entry[4] > cycle:
                break
            retired.append(self.window.popleft())
        return retired

    def pack(self, cycle):
        """Result beat registered this cycle; its intensities leave at the next edge."""
        if not self.packer:
            return
        oldest = self.packer[0][1]
        ends = any(entry[3] for entry, _ in list(self.packer)[:4])
        if len(self.packer) >= 4 or ends or cycle - oldest >= 2:
            for _ in range(min(4, len(self.packer))):
                entry, _ = self.packer.popleft()
                if entry[6] is not None:
                    self.latencies.append(cycle + 1 - self.west_take[entry[6]])
                if entry[3]:
                    break

    # CYCLE

    def decide(self, cycle):
        """Everything this copy does in one cycle, from its state at the start of it."""
        write_bank = self.loader_step(cycle)
        completed = self.arbitrate(write_bank)
        moves = self.dispatch(cycle)
        retired = self.retire(cycle)
        self.pack(cycle)
        allocate = self.stage is not None and WINDOW - len(self.window) >= 2
        stage_free = self.stage is None or allocate
        pop_wanted = bool(self.skid) and stage_free and self.image_ready(self.skid[0][1], cycle)
        return completed, moves, retired, allocate, pop_wanted

    def commit(self, cycle, completed, moves, retired, allocate, pop):
        for lane in completed:
            entry = lane.popleft()
            entry[4] = cycle + RESULT_DELAY
        for lane, entry in moves:
            self.waiting.popleft()
            if not lane:
                entry[7] = cycle
            lane.append(entry)
        for entry in retired:
            self.packer.append((entry, cycle + 1))
            if entry[3]:
                self.end_retire[entry[0]] = cycle
                self.release_cycle[entry[0]] = cycle
        if allocate:
            _, image, first, count, end = self.stage
            beat = self.stage[0]
            if count == 0:
                self.window.append([image, self.next_order, 0, end, cycle + 1, cycle, None, None])
                self.next_order += 1
            for k in range(count):
                mask = self.masks[image][first + k]
                entry = [image, self.next_order, mask, end and k == count - 1, None, cycle, beat, None]
                self.next_order += 1
                self.window.append(entry)
                self.waiting.append(entry)
            self.stage = None
        if pop:
            beat = self.skid.popleft()
            if self.first_pop[beat[1]] is None:
                self.first_pop[beat[1]] = cycle
            self.stage = beat
            self.east = beat

    def west_ready(self, beat, cycle):
        """A beat is taken only once its image is loaded and its offset is known."""
        return beat is not None and len(self.skid) < SKID_DEPTH and self.image_ready(beat[1], cycle)

    def take_west(self, beat, cycle):
        self.skid.append(beat)
        self.west_take[beat[0]] = cycle


# CHAIN

def simulate(lanes, positions, offsets, hold_template=False, strict_next=False, limit=400000):
    beats, masks = chain_stream(positions, offsets)
    count = len(offsets[0])
    copies = [Copy(index, lanes, masks[index], hold_template, strict_next) for index in range(count)]
    images = len(positions)
    source = 0
    cycle = 0
    while any(copy.end_retire[images - 1] is None or copy.packer for copy in copies):
        if cycle > limit:
            raise RuntimeError(f"no progress by cycle {cycle}")
        offered = [beats[source] if source < len(beats) else None] + [copy.east for copy in copies[:-1]]
        west_ready = [copy.west_ready(beat, cycle) for copy, beat in zip(copies, offered)]
        decisions = [copy.decide(cycle) for copy in copies]

        # coord_e_ready loads the east register and pops the skid buffer in one cycle
        east_taken = [False] * count
        pops = [False] * count
        for index, copy in enumerate(copies):
            if copy.east is not None:
                east_taken[index] = index == count - 1 or west_ready[index + 1]
            pops[index] = decisions[index][4] and (copy.east is None or east_taken[index])

        for index, copy in enumerate(copies):
            if east_taken[index]:
                if index < count - 1:
                    copies[index + 1].take_west(copy.east, cycle)
                copy.east = None
            copy.commit(cycle, *decisions[index][:4], pops[index])
        if offered[0] is not None and west_ready[0]:
            copies[0].take_west(beats[source], cycle)
            source += 1
        cycle += 1
    return copies


def figures(copies, skip):
    """Sampling time S of each image and the image period P, after the first skip images.

    The last two images are not counted, because no later image is loaded while they are sampled.
    """
    images = len(copies[0].end_retire)
    sampling = []
    ends = []
    for image in range(skip, images - 2):
        end = max(copy.end_retire[image] for copy in copies)
        sampling.append(end - copies[0].first_pop[image] + 1)
        ends.append(end)
    latencies = [value for copy in copies for value in copy.latencies]
    denied = sum(copy.denied_cycles for copy in copies) / sum(copy.lane_cycles for copy in copies)
    return {
        "sampling_mean": float(np.mean(sampling)), "sampling_worst": max(sampling),
        "period": (ends[-1] - ends[0]) / (len(ends) - 1),
        "latency_max": max(latencies), "latency_mean": float(np.mean(latencies)),
        "denied": denied,
    }


def run_one(arguments):
    lanes, seed, images, copies, hold_template, strict_next = arguments
    positions, offsets = make_workload(seed, images, copies=copies)
    result = figures(simulate(lanes, positions, offsets, hold_template, strict_next), skip=images // 3)
    return lanes, seed, result


def summary(results, lane_counts):
    rows = []
    for lanes in lane_counts:
        runs = [result for count, _, result in results if count == lanes]
        s_seed = [run["sampling_mean"] for run in runs]
        p_seed = [run["period"] for run in runs]
        rows.append({
            "lanes": lanes, "s_mean": np.mean(s_seed), "s_worst_seed": max(s_seed),
            "s_worst_image": max(run["sampling_worst"] for run in runs),
            "p_mean": np.mean(p_seed), "p_worst_seed": max(p_seed),
            "latency_mean": np.mean([run["latency_mean"] for run in runs]),
            "latency_max": max(run["latency_max"] for run in runs),
            "denied": np.mean([run["denied"] for run in runs]),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the sampling of chained copies.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5, 6])
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--images", type=int, default=24)
    parser.add_argument("--copies", type=int, default=COPIES)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--hold-template", action="store_true",
                        help="hold the whole next image, template included, until its half is free")
    parser.add_argument("--strict-next", action="store_true",
                        help="no dispatch to a lane whose only entry still asks from its next-entry register")
    args = parser.parse_args()

    work = [(lanes, seed, args.images, args.copies, args.hold_template, args.strict_next)
            for lanes in args.lanes for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        results = pool.map(run_one, work)

    print(f"copies {args.copies}, {args.seeds} seeds, {args.images} images of {CLUSTERS} clusters, "
          f"images {args.images // 3} to {args.images - 3} counted"
          + (", whole image held for its half" if args.hold_template else "")
          + (", strict next-entry register" if args.strict_next else ""))
    print("lanes  S mean  S worst seed  S worst image  P mean  P worst seed  latency mean  latency max  denied")
    for row in summary(results, args.lanes):
        print(f"{row['lanes']:5}  {row['s_mean']:6.0f}  {row['s_worst_seed']:12.0f}  {row['s_worst_image']:13}"
              f"  {row['p_mean']:6.0f}  {row['p_worst_seed']:12.0f}  {row['latency_mean']:12.1f}"
              f"  {row['latency_max']:11}  {row['denied']:6.1%}")


if __name__ == "__main__":
    main()
