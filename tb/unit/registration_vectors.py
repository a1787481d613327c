import argparse
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import cie_model as cie  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SCENES = ["reg_dim", "reg_bright", "reg_clamp", "reg_override", "reg_flat", "reg_tie"]


# FILE HELPERS

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def to_word(re, im):
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


# FFT ENGINE VECTORS

def fft_frames(rng, count):
    """Random frames with full-scale, small and corner values."""
    frames = []
    corner = [-32768, 32767, -32767, 0, 1, -1]
    for index in range(count):
        kind = index % 4
        if kind == 0:
            re = rng.integers(-32768, 32768, 16)
            im = rng.integers(-32768, 32768, 16)
        elif kind == 1:
            re = rng.integers(-64, 64, 16)
            im = rng.integers(-64, 64, 16)
        elif kind == 2:
            re = rng.choice(corner, 16)
            im = rng.choice(corner, 16)
        else:
            re = rng.integers(0, 32768, 16)
            im = np.zeros(16, dtype=np.int64)
        frames.append((np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)))
    return frames


def write_fft(directory, rng, count):
    inputs = []
    expected = []
    for re, im in fft_frames(rng, count):
        bins_re, bins_im = cie.fft16(re, im)
        inputs += [to_word(r, i) for r, i in zip(re, im)]
        expected += [to_word(bins_re[k], bins_im[k]) for k in cie.BITREV4]
    write_hex(os.path.join(directory, "fft_input.hex"), inputs, 8)
    write_hex(os.path.join(directory, "fft_expected.hex"), expected, 8)
    write_hex(os.path.join(directory, "fft_count.hex"), [count], 8)


# REGISTRATION SCENES

def render(centres, amplitudes, background, peak, sigma=0.8):
    ys, xs = np.mgrid[0:cie.SIZE, 0:cie.SIZE]
    field = np.zeros((cie.SIZE, cie.SIZE))
    for (cx, cy), amplitude in zip(centres, amplitudes):
        field += amplitude * np.exp(-((xs - cx) ** 2 + (ys - cy) ** 2) / (2 * sigma ** 2))
    image = background + (peak - background) * field / field.max()
    return np.clip(np.rint(image), 0, 65535).astype(np.int64)


def random_pair(rng, level):
    """Template image and an image shifted by a random subpixel amount."""
    spots = rng.uniform(8, 56, size=(int(rng.integers(20, 80)), 2))
    shift = tuple(np.round(rng.uniform(-7, 7, 2) * 32) / 32)
    amplitudes = rng.uniform(0.4, 1.0, len(spots))
    template = render(spots, np.full(len(spots), 0.7), *level)
    image = render(spots + np.array(shift), amplitudes, *level)
    return template, image, shift


def periodic_tie(rng):
    """An image periodic in x with period 8 whose surface has a tied peak."""
    ys, xs = np.mgrid[0:cie.SIZE, 0:cie.SIZE]
    while True:
        spots = rng.uniform([0, 0], [8, cie.SIZE], size=(int(rng.integers(10, 40)), 2))
        shift = rng.uniform(-3, 3, 2)
        images = []
        for offset in ((0.0, 0.0), shift):
            field = np.zeros((cie.SIZE, cie.SIZE))
            for cx, cy in spots:
                for repeat in range(-1, 10):
                    distance = (xs - cx - 8 * repeat - offset[0]) ** 2 + (ys - cy - offset[1]) ** 2
                    field += np.exp(-distance / 1.62)
            images.append(np.rint(1500 + 30000 * field / field.max()).astype(np.int64))
        template, image = images
        surface = cie.register(image, *cie.template_spectrum(template), detail=True)["surface"]
        if np.count_nonzero(surface == surface.max()) >= 2:
            return template, image


def arrival_tie(rng):
    """A moderate image whose tied maxima in the peak row leave engine B
    with a higher x first, so the tie rule must replace an earlier value."""
    while True:
        background = int(rng.integers(300, 3000))
        level = (background, background + int(rng.integers(200, 3000)))
        template, image, _ = random_pair(rng, level)
        detail = cie.register(image, *cie.template_spectrum(template), detail=True)
        surface = detail["surface"]
        py, px = detail["peak"]
        row = np.flatnonzero(surface[py] == surface.max())
        if any(cie.BITREV4[x] < cie.BITREV4[px] for x in row):
            return template, image


def scene_cases():
    """Registration images of the committed scenes, with their configuration."""
    cases = []
    for name in SCENES:
        head = read_hex(os.path.join(CASES, name + "_head.hex"))
        control, override = head[4], head[5]
        bus = [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex(os.path.join(CASES, name + "_image.hex"))]
        for number, words, image in cie.parse_image_beats(bus):
            cases.append({"name": name, "template": words, "image": image,
                          "control": control, "override": override})
    return cases


def random_cases(rng, count):
    cases = []
    levels = [(200, 400), (3000, 60000), (1500, 40000)]
    for index in range(count):
        kind = index % 5
        if kind < 3:
            template, image, _ = random_pair(rng, levels[kind])
            name = "random shift"
        elif kind == 3:
            template = rng.integers(0, 65536, (cie.SIZE, cie.SIZE))
            image = rng.integers(0, 65536, (cie.SIZE, cie.SIZE))
            name = "random pixels"
        elif index % 2:
            template, image = periodic_tie(rng)
            name = "random tie"
        else:
            template, image = arrival_tie(rng)
            name = "tie with the higher x first"
        control = 1 if index % 7 else 0
        override = int(rng.integers(0, 1 << 9)) | (int(rng.integers(0, 1 << 9)) << 16)
        t_re, t_im = cie.template_spectrum(template)
        cases.append({"name": name, "template": cie.pack_template(t_re, t_im), "image": image,
                      "control": control, "override": override})
    return cases


def special_cases():
    zero = np.zeros((cie.SIZE, cie.SIZE), dtype=np.int64)
    full = np.full((cie.SIZE, cie.SIZE), 65535, dtype=np.int64)
    cases = []
    for name, template, image in (("zero image", zero, zero), ("full-scale image", full, full),
                                  ("full-scale image, zero template", zero, full)):
        t_re, t_im = cie.template_spectrum(template)
        cases.append({"name": name, "template": cie.pack_template(t_re, t_im), "image": image,
                      "control": 1, "override": (0x100 | (0x0FF << 16))})
    return cases


def write_registration(directory, cases):
    templates, patches, configs, expected, summaries = [], [], [], [], []
    for case in cases:
        t_re, t_im = cie.unpack_template(case["template"])
        detail = cie.register(case["image"], t_re, t_im, detail=True)
        ox, oy = detail["offset"]
        ax, ay = cie.applied_offset((ox, oy), case["control"], case["override"])
        override_x = case["override"] & 0x1FF
        override_y = (case["override"] >> 16) & 0x1FF
        templates += case["template"]
        patches += [int(p) for p in cie.extract_patch(case["image"]).reshape(-1)]
        configs.append((case["control"] & 1) << 18 | override_y << 9 | override_x)
        expected.append((ax & 0x1FF) | (ay & 0x1FF) << 9 | (ox & 0x1FF) << 18 | (oy & 0x1FF) << 27)
        surface = detail["surface"]
        ties = int(np.count_nonzero(surface == surface.max()))
        summaries.append(f"{case['name']}: peak {detail['peak']} fraction {detail['fraction']} "
                     f"measured {(ox, oy)} applied {(ax, ay)} maxima {ties}")
    write_hex(os.path.join(directory, "registration_template.hex"), templates, 8)
    write_hex(os.path.join(directory, "registration_patch.hex"), patches, 4)
    write_hex(os.path.join(directory, "registration_config.hex"), configs, 5)
    write_hex(os.path.join(directory, "registration_expected.hex"), expected, 9)
    write_hex(os.path.join(directory, "registration_count.hex"), [len(cases)], 8)
    with open(os.path.join(directory, "registration_cases.txt"), "w") as handle:
        for index, note in enumerate(summaries):
            handle.write(f"case {index}: {note}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the unit testbench vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--random", type=int, default=20)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    write_fft(args.out, rng, args.frames)
    cases = scene_cases() + special_cases() + random_cases(rng, args.random)
    write_registration(args.out, cases)
    print(f"{args.frames} FFT frames, {len(cases)} registration cases in {args.out}")


if __name__ == "__main__":
    main()
