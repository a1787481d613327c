import functools
import math
import os
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cie_model as cie
import cycle_model
import gen_cases
import registration_range

try:
    import pytest
except ImportError:
    pytest = None

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def expected_failure(reason):
    """Mark a check that is known to fail; it counts as a failure if it passes."""
    def mark(function):
        function.expected_failure = reason
        if pytest is not None:
            return pytest.mark.xfail(reason=reason, strict=True)(function)
        return function
    return mark


# ROUNDING AND SATURATION

def test_round_half_even():
    cases = {(1, 1): 0, (3, 1): 2, (-1, 1): 0, (-3, 1): -2, (5, 1): 2, (7, 1): 4,
             (6, 2): 2, (10, 2): 2, (-6, 2): -2, (-10, 2): -2, (11, 2): 3, (-11, 2): -3,
             (16384, 15): 0, (49152, 15): 2, (-16384, 15): 0, (-49152, 15): -2, (16385, 15): 1}
    for (value, shift), expected in cases.items():
        assert int(cie.rhe(value, shift)) == expected, (value, shift)


def test_saturation():
    assert int(cie.sat(40000)) == 32767 and int(cie.sat(-40000)) == -32768
    re, im = cie.rotate(np.int64(-32768), np.int64(-32768), 4)
    assert (int(re), int(im)) == (-32768, 32767)


def test_twiddles():
    for k, c in cie.TWIDDLE_COS.items():
        assert c == round(32768 * math.cos(2 * math.pi * k / 16))
        assert cie.TWIDDLE_SIN[k] == round(32768 * math.sin(2 * math.pi * k / 16))


# FFT

def test_fft_against_numpy():
    rng = np.random.default_rng(11)
    re = rng.integers(-16000, 16000, size=(2000, 16))
    im = rng.integers(-16000, 16000, size=(2000, 16))
    out_re, out_im = cie.fft16(re, im)
    reference = np.fft.fft(re + 1j * im, axis=-1) / 16
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    assert error <= 2.5, f"FFT error {error} LSB"


def test_fft_single_bins():
    for k in range(16):
        n = np.arange(16)
        re = np.rint(16000 * np.cos(2 * np.pi * k * n / 16)).astype(np.int64)
        im = np.rint(16000 * np.sin(2 * np.pi * k * n / 16)).astype(np.int64)
        out_re, out_im = cie.fft16(re, im)
        assert abs(int(out_re[k]) - 16000) <= 2 and abs(int(out_im[k])) <= 2, k
        others = np.delete(np.hypot(out_re, out_im), k)
        assert others.max() <= 3, k


def test_patch_transform_dc():
    image = np.full((cie.SIZE, cie.SIZE), 1001)
    re, im = cie.forward_image(image)
    assert int(re[0, 0]) == 500 and np.count_nonzero(re) == 1 and np.count_nonzero(im) == 0


def test_product_window_and_bound():
    f = (np.array([[30000]]), np.array([[-30000]]))
    t = (np.array([[30000]]), np.array([[30000]]))
    q_re, q_im = cie.template_product(*f, *t)
    assert (int(q_re[0, 0]), int(q_im[0, 0])) == (0, 23100)
    # T = 1, so q = (F.re, -F.im)
    windows = {(41, -48): (1, 2), (48, 16): (2, 0), (16, -80): (0, 2), (-48, 112): (-2, -4), (-16, 17): (0, -1)}
    for (f_re, f_im), expected in windows.items():
        q_re, q_im = cie.template_product(np.array([[f_re]]), np.array([[f_im]]), np.array([[1]]), np.array([[0]]))
        assert (int(q_re[0, 0]), int(q_im[0, 0])) == expected, (f_re, f_im)
    for k in range(8):
        for sign_re in (1, -1):
            for sign_im in (1, -1):
                d_re, d_im = sign_re * cie.PRODUCT_LIMIT, sign_im * cie.PRODUCT_LIMIT
                if k in cie.TWIDDLE_COS:
                    raw_re = cie.rhe(d_re * cie.TWIDDLE_COS[k] + d_im * cie.TWIDDLE_SIN[k], 15)
                    raw_im = cie.rhe(d_im * cie.TWIDDLE_COS[k] - d_re * cie.TWIDDLE_SIN[k], 15)
                    assert abs(int(raw_re)) <= 32767 and abs(int(raw_im)) <= 32767


# PEAK, FIT AND CLAMP

def test_tie_rule():
    surface = np.zeros((16, 16), dtype=np.int64)
    surface[5, 9] = surface[5, 3] = surface[12, 0] = 77
    assert cie.find_peak(surface) == (5, 3)
    surface[2, 15] = 77
    assert cie.find_peak(surface) == (2, 15)


def test_tie_scene():
    scene = gen_cases.scene_tie(np.random.default_rng(gen_cases.SCENES["reg_tie"][0]))
    for entry in scene["images"]:
        t_re, t_im = cie.unpack_template(entry["template"])
        detail = cie.register(entry["image"], t_re, t_im, detail=True)
        surface = detail["surface"]
        ties = np.argwhere(surface == surface.max())
        assert len(ties) >= 2
        assert detail["peak"] == tuple(ties[0])


def test_subpixel_truncation():
    assert cie.subpixel(10, 20, 0) == -5
    assert cie.subpixel(0, 20, 10) == 5
    assert cie.subpixel(19, 20, 0) == -14
    assert cie.subpixel(20, 20, 0) == -16
    assert cie.subpixel(0, 20, 20) == 16
    assert cie.subpixel(-7, 3, -7) == 0


def test_zero_denominator():
    assert cie.subpixel(5, 5, 5) == 0
    flat = np.full((cie.SIZE, cie.SIZE), 1234)
    detail = cie.register(flat, *cie.template_spectrum(flat), detail=True)
    surface = detail["surface"]
    assert np.all(surface == surface[0, 0])
    assert detail["peak"] == (0, 0) and detail["fraction"] == (0, 0) and detail["offset"] == (0, 0)


def test_offset_clamp():
    assert cie.clamp_offset(32 * -8 - 1) == -255
    assert cie.clamp_offset(-256) == -255
    assert cie.clamp_offset(300) == 255
    assert cie.clamp_offset(-255) == -255 and cie.clamp_offset(240) == 240
    assert cie.applied_offset((3, 4), 0, 0x0100_00FF) == (255, -255)
    assert cie.applied_offset((3, 4), 1, 0x0100_00FF) == (3, 4)


def test_coordinate_clamp_and_edge():
    assert cie.corrected_coordinate(2040, 5, 20, -10) == (2047, 0)
    assert cie.corrected_coordinate(0, 2047, -255, 255) == (0, 2047)
    assert cie.corners(2047, 2047) == ((63, 63), (63, 63), (63, 63), (63, 63))
    image = np.arange(cie.SIZE * cie.SIZE).reshape(cie.SIZE, cie.SIZE) % 50000
    assert cie.sample(image, 2047, 2047, 0, 0) == image[63, 63]
    assert cie.sample(image, 2040, 100, 255, 0) == cie.sample(image, 2047, 100, 0, 0)


# BILINEAR SAMPLING

def test_weights_sum():
    for fx in range(32):
        for fy in range(32):
            assert sum(cie.bilinear_weights(fx, fy)) == 1024


def test_sampling_values():
    ramp = np.add.outer(np.arange(cie.SIZE) * 100, np.arange(cie.SIZE) * 3)  # [y][x]
    assert cie.sample(ramp, 32 * 10 + 16, 32 * 20, 0, 0) == 2000 + 31 + 1  # 31.5 rounds up
    assert cie.sample(ramp, 32 * 10, 32 * 20 + 8, 0, 0) == 2025 + 30
    full = np.full((cie.SIZE, cie.SIZE), 65535)
    assert cie.sample(full, 1000, 1000, 0, 0) == 65535
    rng = np.random.default_rng(5)
    image = rng.integers(0, 65536, size=(cie.SIZE, cie.SIZE))
    xs, ys = rng.integers(0, 2048, 500), rng.integers(0, 2048, 500)
    vector = cie.sample_all(image, xs, ys, 37, -61)
    assert [cie.sample(image, int(x), int(y), 37, -61) for x, y in zip(xs, ys)] == list(vector)


# PIXEL LAYOUT

def test_pixel_layout():
    seen = set()
    for y in range(cie.SIZE):
        for x in range(cie.SIZE):
            location = cie.pixel_location(x, y, 1)
            assert location[1] >> 7 == 1
            seen.add(location)
    assert len(seen) == 4096
    for iy in range(63):
        for ix in range(63):
            banks = [cie.pixel_location(x, y)[0] for x, y in ((ix, iy), (ix + 1, iy), (ix, iy + 1), (ix + 1, iy + 1))]
            blocks = {(x // 4, y // 2) for x, y in ((ix, iy), (ix + 1, iy), (ix, iy + 1), (ix + 1, iy + 1))}
            assert len(set(banks)) == len(blocks)
    rng = np.random.default_rng(2)
    image = rng.integers(0, 65536, size=(cie.SIZE, cie.SIZE))
    banks = cie.bank_contents(image, 3)
    assert all(cie.bank_read_pixel(banks, x, y, 3) == image[y, x] for y in range(0, 64, 7) for x in range(64))


# STREAMS

def test_coordinate_beats():
    clusters = [(1, 2), (2047, 0), (5, 2047)]
    beats = cie.coordinate_beats(3, clusters)
    assert len(beats) == 2
    last_word0, last_word1 = beats[1] & 0xFFFFFFFF, beats[1] >> 32
    assert (last_word0 >> 24) & 3 == 3 and (last_word1 >> 25) & 1 == 0 and (last_word1 >> 24) & 1 == 1
    group = cie.parse_coordinate_beats(beats)[0]
    assert group["clusters"] == clusters and not group["incomplete"]
    empty = cie.coordinate_beats(1, [])
    assert len(empty) == 1 and (empty[0] >> 24) & 3 == 1 and (empty[0] >> 25) & 1 == 0
    many = cie.coordinate_beats(0, [(0, 0)] * 200)
    assert [((b >> 26) & 0x3F) | (((b >> 58) & 0x3F) << 6) for b in many] == list(range(100))


def test_result_packing():
    results = [{"intensities": [1, 2, 3, 4, 5]}, {"intensities": []}, {"intensities": [9]}]
    beats = cie.pack_results_dense(results)
    assert [keep for _, keep, _ in beats] == [0xF, 0x1, 0x0, 0x1]
    assert [last for _, _, last in beats] == [0, 1, 1, 1]
    assert cie.unpack_result_beats(beats) == [[1, 2, 3, 4, 5], [], [9]]


def test_stream_model_matches_direct():
    rng = np.random.default_rng(8)
    template = rng.integers(0, 65536, size=(cie.SIZE, cie.SIZE))
    image = np.roll(template, (2, -3), axis=(0, 1))
    words = cie.pack_template(*cie.template_spectrum(template))
    clusters = [(int(x), int(y)) for x, y in rng.integers(0, 2048, size=(21, 2))]
    results = cie.run_streams(cie.image_beats(2, words, image), cie.coordinate_beats(2, clusters))
    offset = cie.register(image, *cie.template_spectrum(template))
    assert results[0]["measured"] == offset
    assert results[0]["intensities"] == [cie.sample(image, x, y, *offset) for x, y in clusters]


# REGISTRATION AGAINST THE TRUE SHIFT

SMALL_SHIFTS = [(1.5, -2.25), (-3.0, 0.5), (2.75, 3.25)]
LARGE_SHIFTS = [(-0.5, -4.0)]


def registration_errors(level, shifts=SMALL_SHIFTS + LARGE_SHIFTS):
    rng = np.random.default_rng(21)
    clusters = gen_cases.uniform_clusters(rng, 2048)
    errors = []
    for shift in shifts:
        template, image = gen_cases.shifted_pair(rng, clusters, shift, level)
        ox, oy = cie.register(image, *cie.template_spectrum(template))
        errors.append(max(abs(ox - 32 * shift[0]), abs(oy - 32 * shift[1])))
    return errors


def test_bright_registration_true_shift():
    errors = registration_errors(gen_cases.BRIGHT)
    assert max(errors) <= gen_cases.TRUE_SHIFT_TOLERANCE, errors


def test_workload_registration_true_shift():
    errors = registration_errors(gen_cases.WORKLOAD)
    assert max(errors) <= gen_cases.TRUE_SHIFT_TOLERANCE, errors


def test_dim_registration_small_shift():
    errors = registration_errors(gen_cases.DIM, SMALL_SHIFTS)
    assert max(errors) <= gen_cases.TRUE_SHIFT_TOLERANCE, errors


def test_dim_registration_large_shift():
    errors = registration_errors(gen_cases.DIM, LARGE_SHIFTS)
    assert max(errors) <= gen_cases.TRUE_SHIFT_TOLERANCE, errors


# REGISTRATION RANGE

STATED_RANGE = {"DIM": 40, "WORKLOAD": 72, "BRIGHT": 72}  # 1/32 pixel
RANGE_SCENES = 8


@functools.lru_cache(maxsize=1)
def range_scenes():
    # the first 8 of the range run's 32 scenes, to keep the self-check short
    shells = [radius for radius in registration_range.SHELLS if radius <= max(STATED_RANGE.values())]
    return [registration_range.make_scene(index, shells) for index in range(RANGE_SCENES)]


def test_registration_stated_range():
    scenes = range_scenes()
    rng = np.random.default_rng(3)
    for name, limit in STATED_RANGE.items():
        errors = np.stack([registration_range.scene_errors(cie, scene, *getattr(gen_cases, name), rng)[0]
                           for scene in scenes])
        inside = errors[:, scenes[0]["shells"] <= limit]
        assert inside.max() <= gen_cases.TRUE_SHIFT_TOLERANCE, (name, int(inside.max()))


# VECTOR FILES

def test_vector_files_current():
    with tempfile.TemporaryDirectory() as directory:
        for name, (seed, maker) in gen_cases.SCENES.items():
            gen_cases.write_scene(name, maker(np.random.default_rng(seed)), directory)
        for name in sorted(os.listdir(directory)):
            with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as committed:
                assert fresh.read() == committed.read(), f"{name} differs from a fresh run of the generator"
    total = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
    assert total < 5 * 1024 * 1024


def test_vector_file_header():
    for name in gen_cases.SCENES:
        with open(os.path.join(CASES, name + "_head.hex")) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == gen_cases.HEADER
        head = [int(line, 16) for line in lines[1:]]
        with open(os.path.join(CASES, name + "_result.hex")) as handle:
            assert len(handle.read().splitlines()) - 1 == head[2]
        assert sum(head[8:]) == head[2] and len(head) == 8 + head[3]


# CYCLE MODEL

def test_cycle_model_bank_masks():
    rng = np.random.default_rng(4)
    clusters = rng.integers(0, 2048, size=(3000, 2))
    masks = cycle_model.bank_masks(clusters, (-70, 45))
    for (x, y), mask in zip(clusters, masks):
        banks = cie.banks_needed(*cie.corrected_coordinate(int(x), int(y), -70, 45))
        assert mask == sum(1 << bank for bank in banks)


def test_cycle_model_conflict_free_latency():
    offset = (37, -23)
    clusters = gen_cases.conflict_free_clusters(offset, 256)
    copies = cycle_model.simulate(4, [np.array(clusters)], [[offset] * 4])
    for copy in copies:
        assert copy.denied_cycles == 0
        assert len(copy.latencies) == 256
        assert min(copy.latencies) == 12 and max(copy.latencies) <= 14


def test_cycle_model_retires_everything():
    positions, offsets = cycle_model.make_workload(3, 4, clusters=301)
    copies = cycle_model.simulate(3, positions, offsets)
    for copy in copies:
        assert len(copy.latencies) == 4 * 301
        assert all(value is not None for value in copy.end_retire)


# FAULT INJECTION

def template_without_normalization(template_image):
    spectrum = np.fft.fft2(cie.extract_patch(template_image) / 2) / 256
    spectrum[0, 0] = 0
    return np.rint(spectrum.real).astype(np.int64), np.rint(spectrum.imag).astype(np.int64)


FAULTS = {
    "rounding half up": ("rhe", lambda value, shift: (np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift,
                         [test_round_half_even]),
    "peak ties to the higher index": ("find_peak", lambda surface: divmod(
        255 - int(np.argmax(np.asarray(surface).reshape(-1)[::-1])), 16), [test_tie_rule, test_tie_scene]),
    "divider quotient of 16 on a zero denominator": ("subpixel", lambda l, c, r: 16 if int(l) - 2 * int(c) + int(r) == 0
                                                     else cie.truncated_quotient(16 * (int(l) - int(r)), int(l) - 2 * int(c) + int(r)),
                                                     [test_zero_denominator]),
    "no offset clamp": ("clamp_offset", lambda value: int(value), [test_offset_clamp]),
    "template not normalized": ("template_spectrum", template_without_normalization, [test_registration_stated_range]),
    "weights of 31": ("bilinear_weights", lambda fx, fy: ((31 - fx) * (32 - fy), fx * (32 - fy),
                                                          (32 - fx) * fy, fx * fy), [test_weights_sum]),
}


def test_checks_detect_faults():
    for fault, (name, replacement, checks) in FAULTS.items():
        original = getattr(cie, name)
        setattr(cie, name, replacement)
        try:
            for check in checks:
                try:
                    check()
                except AssertionError:
                    continue
                raise AssertionError(f"{check.__name__} passes with the fault '{fault}'")
        finally:
            setattr(cie, name, original)


def test_fft_check_detects_wrong_twiddle():
    original = cie.TWIDDLE_SIN[3]
    cie.TWIDDLE_SIN[3] = 30000
    try:
        try:
            test_fft_against_numpy()
        except AssertionError:
            return
        raise AssertionError("FFT check passes with a wrong twiddle")
    finally:
        cie.TWIDDLE_SIN[3] = original


# PLAIN RUNNER

def main(arguments):
    fault = None
    if len(arguments) > 1 and arguments[1] == "--inject":
        fault = arguments[2]
        name, replacement, _ = FAULTS[fault]
        setattr(cie, name, replacement)
        print(f"fault injected: {fault}")
    checks = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    if fault is not None:
        checks = [(name, value) for name, value in checks if not name.startswith("test_checks_detect")]
    passed = failed = expected = 0
    for name, check in checks:
        reason = getattr(check, "expected_failure", None)
        try:
            check()
        except Exception:
            if reason is not None:
                expected += 1
                print(f"XFAIL {name}: {reason}")
                continue
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
            continue
        if reason is not None:
            failed += 1
            print(f"FAIL  {name}: passed, but is marked as an expected failure")
            continue
        passed += 1
        print(f"PASS  {name}")
    if expected:
        print(f"{expected} expected failures")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
