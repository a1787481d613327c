import argparse
import importlib.util
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cie_model
import gen_cases

COMMAND = "python3 model/registration_range.py"

BACKGROUNDS = (200, 1501, 3000)
AMPLITUDES = (50, 100, 200, 400, 800, 1600, 3200, 6400, 12800, 25600, 51200)
LEVELS = {"dim": gen_cases.DIM, "workload": gen_cases.WORKLOAD, "bright": gen_cases.BRIGHT}
SCENES = 32
SEED = 100
CLUSTERS = 2048
DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1))
RANDOM_PER_SHELL = 4
SHELLS = tuple(range(0, 256, 8)) + (cie_model.OFFSET_LIMIT,)  # 1/32 pixel
CROSS_CHECKS = 3  # cases a batch compared with the model's register()


# SCENES

def spot_field(clusters, amplitudes, shift, sigma=gen_cases.SPOT_SIGMA):
    """Sum of the spots, field[y][x], in the same operations and order as gen_cases.render."""
    centres = np.asarray(clusters, dtype=np.int64) / 32 + np.asarray(shift, dtype=np.float64)
    reach = int(np.ceil(4 * sigma))
    whole = np.trunc(centres).astype(np.int64)
    start = np.maximum(0, whole - reach)
    stop = np.minimum(cie_model.SIZE, whole + reach + 2)
    steps = np.arange(2 * reach + 2)
    xs = start[:, 0, None] + steps
    ys = start[:, 1, None] + steps
    inside = (xs < stop[:, 0, None])[:, None, :] & (ys < stop[:, 1, None])[:, :, None]
    dx = xs - centres[:, 0, None]
    dy = ys - centres[:, 1, None]
    values = np.asarray(amplitudes)[:, None, None] * np.exp(-(dx[:, None, :] ** 2 + dy[:, :, None] ** 2) / (2 * sigma ** 2))
    index = ys[:, :, None] * cie_model.SIZE + xs[:, None, :]
    field = np.bincount(index[inside], values[inside], minlength=cie_model.SIZE ** 2)
    return field.reshape(cie_model.SIZE, cie_model.SIZE)


def scale_field(field, background, peak):
    image = background + (peak - background) * field / field.max()
    return np.clip(np.rint(image), 0, 65535).astype(np.int64)


def shell_shifts(radius, rng):
    """Shifts in 1/32 pixel whose larger component is exactly radius."""
    if radius == 0:
        return [(0, 0)]
    shifts = [(radius * sx, radius * sy) for sx, sy in DIRECTIONS]
    for _ in range(RANDOM_PER_SHELL):
        other = int(rng.integers(-radius, radius + 1))
        edge = radius if rng.integers(2) else -radius
        shifts.append((edge, other) if rng.integers(2) else (other, edge))
    return shifts


def make_scene(index, shells=SHELLS):
    """Spot fields of one scene: its template and the image at every shift of the shells."""
    rng = np.random.default_rng(SEED + index)
    clusters = gen_cases.uniform_clusters(rng, CLUSTERS)
    amplitudes = rng.uniform(0.4, 1.0, CLUSTERS)
    shifts = []
    radii = []
    for radius in shells:
        for shift in shell_shifts(radius, rng):
            shifts.append(shift)
            radii.append(radius)
    template = spot_field(clusters, np.full(CLUSTERS, 0.7), (0, 0))
    fields = np.stack([spot_field(clusters, amplitudes, (sx / 32, sy / 32)) for sx, sy in shifts])
    return {"clusters": clusters, "amplitudes": amplitudes, "template": template,
            "fields": fields, "shifts": np.array(shifts), "shells": np.array(radii)}


def check_render(scene, background, peak):
    """The fast renderer must give gen_cases.render's images exactly."""
    clusters, amplitudes = scene["clusters"], scene["amplitudes"]
    index = len(scene["shifts"]) // 2
    shift = scene["shifts"][index] / 32
    reference = gen_cases.render(gen_cases.spot_centres(clusters, shift), amplitudes, background, peak)
    if not np.array_equal(reference, scale_field(scene["fields"][index], background, peak)):
        raise RuntimeError(f"fast renderer differs from gen_cases.render at shift {shift.tolist()}")
    reference = gen_cases.render(gen_cases.spot_centres(clusters, (0, 0)), np.full(CLUSTERS, 0.7), background, peak)
    if not np.array_equal(reference, scale_field(scene["template"], background, peak)):
        raise RuntimeError("fast renderer differs from gen_cases.render on the template")


# REGISTRATION

def register_batch(model, images, t_re, t_im):
    """model.register() over a stack of images, with the transforms run on the whole stack.

    Also returns the number of saturated product bins of every image.
    """
    origin, size = model.PATCH_ORIGIN, model.PATCH
    patches = images[:, origin:origin + size, origin:origin + size]
    rows_re, rows_im = model.fft16(patches >> 1, np.zeros_like(patches))
    cols_re, cols_im = model.fft16(rows_re.swapaxes(1, 2), rows_im.swapaxes(1, 2))
    q_re, q_im = model.template_product(cols_re.swapaxes(1, 2), cols_im.swapaxes(1, 2), t_re, t_im)
    inverse_re, inverse_im = model.fft16(q_re.swapaxes(1, 2), q_im.swapaxes(1, 2))
    surfaces, _ = model.fft16(inverse_re.swapaxes(1, 2), inverse_im.swapaxes(1, 2))
    saturated = ((np.abs(q_re) == model.PRODUCT_LIMIT) | (np.abs(q_im) == model.PRODUCT_LIMIT)).sum(axis=(1, 2))

    offsets = np.zeros((len(images), 2), dtype=np.int64)
    for index, g in enumerate(surfaces):
        py, px = model.find_peak(g)
        fx = model.subpixel(g[py, (px - 1) % 16], g[py, px], g[py, (px + 1) % 16])
        fy = model.subpixel(g[(py - 1) % 16, px], g[py, px], g[(py + 1) % 16, px])
        offsets[index] = (model.clamp_offset(32 * model.signed_shift(px) + fx),
                          model.clamp_offset(32 * model.signed_shift(py) + fy))
    return offsets, saturated


def scene_errors(model, scene, background, peak, rng):
    """Error in 1/32 pixel, the larger of the two axes, and saturated product bins at every shift of the scene."""
    template = scale_field(scene["template"], background, peak)
    t_re, t_im = model.template_spectrum(template)
    images = np.stack([scale_field(field, background, peak) for field in scene["fields"]])
    offsets, saturated = register_batch(model, images, t_re, t_im)

    # batch against the model's own register()
    for index in rng.choice(len(images), CROSS_CHECKS, replace=False):
        if tuple(offsets[index]) != tuple(model.register(images[index], t_re, t_im)):
            raise RuntimeError(f"batch registration differs from register() at shift {scene['shifts'][index].tolist()}")
    return np.abs(offsets - scene["shifts"]).max(axis=1), saturated


def right_range(shells, errors, tolerance):
    """Largest shell up to which every shift of every scene registers within tolerance, -1 for none."""
    good = -1
    for radius in dict.fromkeys(shells):
        if (errors[:, shells == radius] > tolerance).any():
            break
        good = radius
    return int(good)


def load_model(path):
    if path is None:
        return cie_model
    spec = importlib.util.spec_from_file_location("model_variant", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run_scene(task):
    """Errors of one scene at every level, for a worker process."""
    index, model_path, levels = task
    model = load_model(model_path)
    scene = make_scene(index)
    check_render(scene, *gen_cases.DIM)
    rng = np.random.default_rng(SEED + index)
    return {level: scene_errors(model, scene, *level, rng) for level in levels}, scene["shells"]


# TRACE OF ONE CASE

TRACE_SEED = 21
TRACE_SHIFT = (-0.5, -4.0)
AC = np.arange(256).reshape(16, 16) != 0


def ac_summary(re, im):
    zero = int(((re == 0) & (im == 0))[AC].sum())
    return f"largest AC component {int(max(np.abs(re[AC]).max(), np.abs(im[AC]).max()))}, {zero} of 255 AC bins zero"


def exact_spectrum(image):
    return np.fft.fft2(cie_model.extract_patch(image) / 2) / 256 * AC


def margin(surface, shift):
    """Best value within one pixel of the true shift over the best value elsewhere."""
    signed = (np.arange(16) + 8) % 16 - 8
    near = (np.abs(signed - shift[1]) <= 1)[:, None] & (np.abs(signed - shift[0]) <= 1)[None, :]
    return surface[near].max() / surface[~near].max()


def peak_of(surface):
    return tuple(int(value) for value in np.unravel_index(int(np.argmax(surface)), surface.shape))


def trace(model):
    """The dim image shifted by (-0.5, -4) of the model's checks, stage by stage."""
    rng = np.random.default_rng(TRACE_SEED)
    clusters = gen_cases.uniform_clusters(rng, CLUSTERS)
    template, image = gen_cases.shifted_pair(rng, clusters, TRACE_SHIFT, gen_cases.DIM)
    t_re, t_im = model.template_spectrum(template)
    detail = model.register(image, t_re, t_im, detail=True)
    print(f"dim image shifted by {TRACE_SHIFT}, seed {TRACE_SEED}: offset {detail['offset']}, peak (y, x) {detail['peak']}")

    # forward spectra
    f_re, f_im = detail["forward"]
    model_f = (f_re + 1j * f_im) * AC
    exact_f = exact_spectrum(image)
    rms = np.sqrt(np.sum(np.abs(exact_f) ** 2) / 255)
    error = np.sqrt(np.sum(np.abs(exact_f - model_f) ** 2) / 255)
    spread = cie_model.extract_patch(image).std()
    print(f"image patch: standard deviation {spread:.1f} counts")
    print(f"image spectrum F: {ac_summary(f_re, f_im)}, AC rms {rms:.2f} exact, rounding error rms {error:.2f}")
    print(f"template T: {ac_summary(t_re, t_im)}")

    # product window
    q_re, q_im = detail["product"]
    full_re = f_re * t_re + f_im * t_im
    full_im = f_re * t_im - f_im * t_re
    shift = model.PRODUCT_SHIFT
    exact = bool(np.all(q_re << shift == full_re) and np.all(q_im << shift == full_im))
    saturated = int(((np.abs(q_re) == model.PRODUCT_LIMIT) | (np.abs(q_im) == model.PRODUCT_LIMIT)).sum())
    nonzero = int(((q_re != 0) | (q_im != 0)).sum())
    print(f"product: largest |q| {int(max(np.abs(full_re).max(), np.abs(full_im).max()))}, rhe(q, {shift}) exact {exact}, "
          f"{saturated} bins saturated, {nonzero} bins nonzero")

    # inverse transform
    surface = detail["surface"]
    exact_surface = np.fft.fft2(q_re + 1j * q_im).real / 256
    print(f"surface: peak {int(surface.max())} at {detail['peak']}, margin {margin(surface, TRACE_SHIFT):.2f}, "
          f"largest rounding error of the inverse {np.abs(surface - exact_surface).max():.2f}, "
          f"exact inverse of the same product peaks at {peak_of(exact_surface)}")

    print("exact product and inverse, margin = best within one pixel of the shift / best elsewhere")
    model_t = t_re + 1j * t_im
    exact_t = exact_spectrum(template)
    for label, spectrum, template_spectrum in (
            ("exact F, exact T", exact_f, exact_t), ("model F, exact T", model_f, exact_t),
            ("exact F, model T", exact_f, model_t), ("model F, model T", model_f, model_t)):
        correlation = np.fft.fft2(np.conj(spectrum) * template_spectrum).real
        print(f"  {label}: peak {peak_of(correlation)}, margin {margin(correlation, TRACE_SHIFT):.2f}")


# REPORT

def pixels(value):
    return "-" if value < 0 else f"{value / 32:g}"


def main():
    parser = argparse.ArgumentParser(description="Registration range of the bit-exact model over contrast and shift.")
    parser.add_argument("--model", help="a modified copy of cie_model.py to measure instead")
    parser.add_argument("--scenes", type=int, default=SCENES)
    parser.add_argument("--backgrounds", type=int, nargs="+", default=list(BACKGROUNDS))
    parser.add_argument("--amplitudes", type=int, nargs="+", default=list(AMPLITUDES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trace", action="store_true", help="trace the dim image shifted by 4 pixels and stop")
    args = parser.parse_args()
    if args.trace:
        trace(load_model(args.model))
        return

    started = time.time()
    tolerance = gen_cases.TRUE_SHIFT_TOLERANCE
    sweep = [(b, b + a) for b in args.backgrounds for a in args.amplitudes if b + a <= 65535]
    levels = sweep + [level for level in LEVELS.values() if level not in sweep]
    tasks = [(index, args.model, levels) for index in range(args.scenes)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_scene, tasks)
    shells = results[0][1]
    errors = {level: np.stack([result[level][0] for result, _ in results]) for level in levels}
    saturated = {level: np.mean([result[level][1] for result, _ in results]) for level in levels}
    ranges = {level: (right_range(shells, errors[level], tolerance), right_range(shells, errors[level], 32))
              for level in levels}

    print(" ".join([COMMAND] + sys.argv[1:]))
    print(f"model {load_model(args.model).__file__}")
    print(f"{args.scenes} scenes of {CLUSTERS} spots, {len(shells)} shifts each, tolerance {tolerance}/32 pixel")

    # misses on every shell
    def misses_row(label, level):
        cells = []
        for radius in SHELLS:
            shell = errors[level][:, shells == radius]
            misses, lost = int((shell > tolerance).sum()), int((shell > 32).sum())
            cells.append(f"{misses}/{lost}" if misses else ".")
        print(f"{label:>9}  " + " ".join(f"{cell:>7}" for cell in cells))

    print("\nmisses on each shell: beyond the tolerance / beyond one pixel, '.' for none")
    print(f"shell = larger axis of the shift in pixels, {len(DIRECTIONS) + RANDOM_PER_SHELL} shifts a shell and scene")
    header = " ".join(f"{radius / 32:>7.4g}" for radius in SHELLS)
    for background in args.backgrounds:
        print(f"\nbackground {background}\n{'amplitude':>9}  {header}")
        for amplitude in args.amplitudes:
            if (background, background + amplitude) in errors:
                misses_row(amplitude, (background, background + amplitude))
    print(f"\nlevels of the vectors\n{'level':>9}  {header}")
    for name, level in LEVELS.items():
        misses_row(name, level)

    print(f"\nright in every scene up to (pixels): within {tolerance}/32 pixel (within one pixel), "
          f"then saturated product bins (mean)")
    print(f"{'amplitude':>9}  " + "".join(f"{'background ' + str(b):>22}" for b in args.backgrounds))
    for amplitude in args.amplitudes:
        cells = []
        for background in args.backgrounds:
            level = (background, background + amplitude)
            if level in ranges:
                within, near = ranges[level]
                cells.append(f"{pixels(within)} ({pixels(near)}) {saturated[level]:5.1f}")
            else:
                cells.append("")
        print(f"{amplitude:>9}  " + "".join(f"{cell:>22}" for cell in cells))

    print("\nlevels of the vectors: right in every scene up to (pixels)")
    for name, level in LEVELS.items():
        within, near = ranges[level]
        print(f"{name:>9}  background {level[0]}, spots to {level[1]}: {pixels(within)} ({pixels(near)}), "
              f"{saturated[level]:.1f} bins saturated")
    print(f"\n{time.time() - started:.0f} s with {args.jobs} processes")


if __name__ == "__main__":
    main()
