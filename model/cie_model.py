import numpy as np

SIZE = 64
PATCH = 16
PATCH_ORIGIN = 24
COORD_MAX = 2047
OFFSET_LIMIT = 255
PRODUCT_SHIFT = 5
PRODUCT_LIMIT = 23100
INT16_MIN = -32768
INT16_MAX = 32767

# Q15 twiddles, index k of W^k = exp(-j 2 pi k / 16)
TWIDDLE_COS = {1: 30274, 2: 23170, 3: 12540, 5: -12540, 6: -23170, 7: -30274}
TWIDDLE_SIN = {1: 12540, 2: 23170, 3: 30274, 5: 30274, 6: 23170, 7: 12540}

BITREV4 = np.array([int(f"{k:04b}"[::-1], 2) for k in range(16)])


# ROUNDING AND SATURATION

def rhe(value, shift):
    """value / 2**shift rounded to nearest, ties to even (scalars or int64 arrays)."""
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(value, limit_low=INT16_MIN, limit_high=INT16_MAX):
    return np.clip(np.asarray(value, dtype=np.int64), limit_low, limit_high)


# 16-POINT FFT

def rotate(re, im, k):
    if k == 0:
        return re, im
    if k == 4:
        return sat(im), sat(-re)
    c = TWIDDLE_COS[k]
    s = TWIDDLE_SIN[k]
    return sat(rhe(re * c + im * s, 15)), sat(rhe(im * c - re * s, 15))


def fft16(re, im):
    """Radix-2 DIF transform along the last axis, bins returned in natural order.

    re and im are integer arrays of shape (..., 16) holding 16-bit values.
    """
    x_re = np.array(re, dtype=np.int64, copy=True)
    x_im = np.array(im, dtype=np.int64, copy=True)
    for stage in range(4):
        half = 8 >> stage
        for group in range(0, 16, 2 * half):
            for j in range(half):
                top = group + j
                bottom = top + half
                a_re, a_im = x_re[..., top], x_im[..., top]
                b_re, b_im = x_re[..., bottom], x_im[..., bottom]
                sum_re = sat(rhe(a_re + b_re, 1))
                sum_im = sat(rhe(a_im + b_im, 1))
                diff_re = sat(rhe(a_re - b_re, 1))
                diff_im = sat(rhe(a_im - b_im, 1))
                x_re[..., top], x_im[..., top] = sum_re, sum_im
                x_re[..., bottom], x_im[..., bottom] = rotate(diff_re, diff_im, j << stage)

    # bin k sits at position bitrev4(k)
    return x_re[..., BITREV4], x_im[..., BITREV4]


# PATCH TRANSFORMS

def extract_patch(image):
    image = np.asarray(image)
    return image[PATCH_ORIGIN:PATCH_ORIGIN + PATCH, PATCH_ORIGIN:PATCH_ORIGIN + PATCH].astype(np.int64)


def forward_patch(patch):
    """Forward transform of a 16x16 patch of unsigned pixels, rows then columns.

    Returns (re, im) indexed [v][u].
    """
    patch = np.asarray(patch, dtype=np.int64)
    rows_re, rows_im = fft16(patch >> 1, np.zeros_like(patch))
    cols_re, cols_im = fft16(rows_re.T, rows_im.T)
    return cols_re.T, cols_im.T


def forward_image(image):
    """Forward transform of the central patch of a 64x64 image, image[y][x]."""
    return forward_patch(extract_patch(image))


TEMPLATE_LIMIT = 16383


def template_spectrum(template_image):
    """Template spectrum T[v][u] of a 64x64 template image, in the bus format.

    The host forms it in double precision: the exact DFT of the halved
    template patch over 256, with its DC bin cleared, scaled by the largest
    power of two that keeps every component within TEMPLATE_LIMIT, rounded
    half to even.
    """
    spectrum = np.fft.fft2(extract_patch(template_image) / 2) / 256
    spectrum[0, 0] = 0
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    shift = 0
    if largest > 0:
        while np.rint(largest * 2.0 ** (shift + 1)) <= TEMPLATE_LIMIT:
            shift += 1
        while np.rint(largest * 2.0 ** shift) > TEMPLATE_LIMIT:
            shift -= 1
    scaled = spectrum * 2.0 ** shift
    return np.rint(scaled.real).astype(np.int64), np.rint(scaled.imag).astype(np.int64)


def pack_template(t_re, t_im):
    """256 template words, word 16 v + u, real part in bits 15:0, imaginary in 31:16."""
    re = np.asarray(t_re, dtype=np.int64).reshape(256) & 0xFFFF
    im = np.asarray(t_im, dtype=np.int64).reshape(256) & 0xFFFF
    return [int(r | (i << 16)) for r, i in zip(re, im)]


def unpack_template(words):
    words = np.asarray(words, dtype=np.int64).reshape(256)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return re.reshape(16, 16), im.reshape(16, 16)


# TEMPLATE PRODUCT AND INVERSE

def template_product(f_re, f_im, t_re, t_im):
    f_re = np.asarray(f_re, dtype=np.int64)
    f_im = np.asarray(f_im, dtype=np.int64)
    t_re = np.asarray(t_re, dtype=np.int64)
    t_im = np.asarray(t_im, dtype=np.int64)
    q_re = f_re * t_re + f_im * t_im
    q_im = f_re * t_im - f_im * t_re
    q_re = sat(rhe(q_re, PRODUCT_SHIFT), -PRODUCT_LIMIT, PRODUCT_LIMIT)
    q_im = sat(rhe(q_im, PRODUCT_SHIFT), -PRODUCT_LIMIT, PRODUCT_LIMIT)
    return q_re, q_im


def inverse_transform(q_re, q_im):
    """Forward transform of Q, columns then rows. Returns the surface G[y][x].re and .im."""
    cols_re, cols_im = fft16(np.asarray(q_re).T, np.asarray(q_im).T)
    rows_re, rows_im = fft16(cols_re.T, cols_im.T)
    return rows_re, rows_im


# PEAK AND SUBPIXEL FIT

def find_peak(surface):
    """Largest value of surface[y][x]; ties go to the lowest 16 y + x."""
    flat = np.asarray(surface).reshape(-1)
    index = int(np.argmax(flat))
    return index // PATCH, index % PATCH


def truncated_quotient(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def subpixel(left, centre, right):
    """Parabolic fit in 1/32 pixel, truncated towards zero; 0 for a zero denominator."""
    left, centre, right = int(left), int(centre), int(right)
    denominator = left - 2 * centre + right
    if denominator == 0:
        return 0
    return truncated_quotient(16 * (left - right), denominator)


def signed_shift(index):
    return index if index < 8 else index - 16


def clamp_offset(value):
    return max(-OFFSET_LIMIT, min(OFFSET_LIMIT, int(value)))


def register(image, t_re, t_im, detail=False):
    """Offset (ox, oy) in 1/32 pixel of a 64x64 image against template spectrum T."""
    f_re, f_im = forward_image(image)
    q_re, q_im = template_product(f_re, f_im, t_re, t_im)
    g_re, g_im = inverse_transform(q_re, q_im)
    py, px = find_peak(g_re)
    fx = subpixel(g_re[py, (px - 1) % 16], g_re[py, px], g_re[py, (px + 1) % 16])
    fy = subpixel(g_re[(py - 1) % 16, px], g_re[py, px], g_re[(py + 1) % 16, px])
    ox = clamp_offset(32 * signed_shift(px) + fx)
    oy = clamp_offset(32 * signed_shift(py) + fy)
    if detail:
        return {
            "offset": (ox, oy), "peak": (py, px), "fraction": (fx, fy),
            "forward": (f_re, f_im), "product": (q_re, q_im), "surface": g_re,
        }
    return ox, oy


# PIXEL LAYOUT IN THE BANKS

def pixel_location(x, y, image_number=0):
    """(bank, address, position) of pixel (x, y); position p sits in bits 16 p + 15:16 p."""
    bx, by = x // 4, y // 2
    bank = 2 * (by % 2) + (bx % 2)
    address = ((image_number % 2) << 7) | ((by >> 1) << 3) | (bx >> 1)
    position = 4 * (y % 2) + (x % 4)
    return bank, address, position


def bank_contents(image, image_number=0, banks=None):
    """Write one image into four banks of 256 words of 128 bits (Python ints)."""
    if banks is None:
        banks = [[0] * 256 for _ in range(4)]
    image = np.asarray(image, dtype=np.int64)
    for y in range(SIZE):
        for x in range(SIZE):
            bank, address, position = pixel_location(x, y, image_number)
            shift = 16 * position
            word = banks[bank][address] & ~(0xFFFF << shift)
            banks[bank][address] = word | (int(image[y, x]) << shift)
    return banks


def bank_read_pixel(banks, x, y, image_number=0):
    bank, address, position = pixel_location(x, y, image_number)
    return (banks[bank][address] >> (16 * position)) & 0xFFFF


# COORDINATES AND BILINEAR SAMPLING

def corrected_coordinate(x, y, ox, oy):
    return max(0, min(COORD_MAX, x + ox)), max(0, min(COORD_MAX, y + oy))


def bilinear_weights(fx, fy):
    return ((32 - fx) * (32 - fy), fx * (32 - fy), (32 - fx) * fy, fx * fy)


def corners(coord_x, coord_y):
    ix, iy = coord_x >> 5, coord_y >> 5
    ix1, iy1 = min(ix + 1, SIZE - 1), min(iy + 1, SIZE - 1)
    return ((ix, iy), (ix1, iy), (ix, iy1), (ix1, iy1))


def banks_needed(coord_x, coord_y):
    """Sorted set of banks read for a corrected coordinate, weights ignored."""
    return sorted({pixel_location(cx, cy)[0] for cx, cy in corners(coord_x, coord_y)})


def sample(image, x, y, ox, oy):
    """Intensity at cluster (x, y) in 1/32 pixel of an image with offset (ox, oy)."""
    coord_x, coord_y = corrected_coordinate(x, y, ox, oy)
    weights = bilinear_weights(coord_x & 31, coord_y & 31)
    total = 512
    for weight, (cx, cy) in zip(weights, corners(coord_x, coord_y)):
        total += weight * int(image[cy][cx])
    return total >> 10


def sample_all(image, xs, ys, ox, oy):
    """Vectorised sample() over arrays of coordinates."""
    image = np.asarray(image, dtype=np.int64)
    coord_x = np.clip(np.asarray(xs, dtype=np.int64) + ox, 0, COORD_MAX)
    coord_y = np.clip(np.asarray(ys, dtype=np.int64) + oy, 0, COORD_MAX)
    ix, iy = coord_x >> 5, coord_y >> 5
    fx, fy = coord_x & 31, coord_y & 31
    ix1, iy1 = np.minimum(ix + 1, SIZE - 1), np.minimum(iy + 1, SIZE - 1)
    total = ((32 - fx) * (32 - fy) * image[iy, ix] + fx * (32 - fy) * image[iy, ix1]
             + (32 - fx) * fy * image[iy1, ix] + fx * fy * image[iy1, ix1] + 512)
    return total >> 10


# IMAGE BUS

TEMPLATE_BEATS = 128
PIXEL_BEATS = 1024


def image_control(kind, first, last, image_number):
    return kind | (first << 1) | (last << 2) | ((image_number & 3) << 3)


def image_beats(image_number, template_words, image):
    """Image bus beats of one image as (ctrl, data) pairs."""
    beats = []
    for j in range(TEMPLATE_BEATS):
        ctrl = image_control(0, j == 0, j == TEMPLATE_BEATS - 1, image_number)
        beats.append((ctrl, template_words[2 * j] | (template_words[2 * j + 1] << 32)))
    pixels = np.asarray(image, dtype=np.int64).reshape(-1)
    for b in range(PIXEL_BEATS):
        ctrl = image_control(1, b == 0, b == PIXEL_BEATS - 1, image_number)
        data = 0
        for i in range(4):
            data |= int(pixels[4 * b + i]) << (16 * i)
        beats.append((ctrl, data))
    return beats


def parse_image_beats(beats):
    """Images carried by a well-formed image bus: list of (number, template words, image)."""
    images = []
    position = 0
    while position < len(beats):
        part = beats[position:position + TEMPLATE_BEATS + PIXEL_BEATS]
        if len(part) < TEMPLATE_BEATS + PIXEL_BEATS:
            raise ValueError("image bus ends inside an image")
        number = (part[0][0] >> 3) & 3
        for index, (ctrl, _) in enumerate(part):
            kind = 0 if index < TEMPLATE_BEATS else 1
            beat = index if kind == 0 else index - TEMPLATE_BEATS
            count = TEMPLATE_BEATS if kind == 0 else PIXEL_BEATS
            if ctrl != image_control(kind, beat == 0, beat == count - 1, number):
                raise ValueError(f"bus error at beat {position + index}, not modelled")
        words = []
        for _, data in part[:TEMPLATE_BEATS]:
            words += [data & 0xFFFFFFFF, data >> 32]
        pixels = [(data >> (16 * i)) & 0xFFFF for _, data in part[TEMPLATE_BEATS:] for i in range(4)]
        images.append((number, words, np.array(pixels, dtype=np.int64).reshape(SIZE, SIZE)))
        position += TEMPLATE_BEATS + PIXEL_BEATS
    return images


# COORDINATE STREAM

def coordinate_word(x, y, image_number, end, valid, sequence_bits):
    return ((x & 0x7FF) | ((y & 0x7FF) << 11) | ((image_number & 3) << 22)
            | (int(end) << 24) | (int(valid) << 25) | ((sequence_bits & 0x3F) << 26))


def coordinate_beats(image_number, clusters):
    """Coordinate beats of one image; clusters is a list of (x, y) in 1/32 pixel."""
    clusters = list(clusters)
    count = max(1, (len(clusters) + 1) // 2)
    beats = []
    for sequence in range(count):
        end = sequence == count - 1
        pair = clusters[2 * sequence:2 * sequence + 2]
        words = []
        for slot in range(2):
            sequence_bits = (sequence >> (6 * slot)) & 0x3F
            if slot < len(pair):
                x, y = pair[slot]
                words.append(coordinate_word(x, y, image_number, end, True, sequence_bits))
            else:
                words.append(coordinate_word(0, 0, image_number, end, False, sequence_bits))
        beats.append(words[0] | (words[1] << 32))
    return beats


def parse_coordinate_beats(beats):
    """Split a coordinate stream into images, as one copy reads it.

    Returns a list of dicts with the image number, the clusters, and the truncated
    and incomplete flags raised while the image was open.
    """
    groups = []
    current = None
    expected_sequence = 0
    for beat in beats:
        word0, word1 = beat & 0xFFFFFFFF, beat >> 32
        number = (word0 >> 22) & 3
        end = (word0 >> 24) & 1
        sequence = ((word0 >> 26) & 0x3F) | (((word1 >> 26) & 0x3F) << 6)
        if current is not None and current["image"] != number:
            current["truncated"] = True
            groups.append(current)
            current = None
        if current is None:
            current = {"image": number, "clusters": [], "truncated": False, "incomplete": False}
            expected_sequence = 0
        if sequence != expected_sequence:
            current["incomplete"] = True
        expected_sequence = (sequence + 1) & 0xFFF
        for word in (word0, word1):
            if (word >> 25) & 1:
                current["clusters"].append((word & 0x7FF, (word >> 11) & 0x7FF))
        if end:
            groups.append(current)
            current = None
    if current is not None:
        groups.append(current)
    return groups


# STREAM-LEVEL MODEL

def to_signed9(value):
    value &= 0x1FF
    return value - 0x200 if value & 0x100 else value


def applied_offset(measured, control=1, override=0):
    if control & 1:
        return measured
    return clamp_offset(to_signed9(override)), clamp_offset(to_signed9(override >> 16))


def last_offset_value(image_number, offset):
    ox, oy = offset
    return (ox & 0x1FF) | ((oy & 0x1FF) << 16) | ((image_number & 3) << 28) | (1 << 31)


def run_streams(image_bus, coordinate_stream, control=1, override=0):
    """Results of one copy for a well-formed image bus and coordinate stream.

    Coordinate images are paired in order with bus images of the same number.
    Returns one dict for each sampled image with its number, measured and
    applied offsets and intensities, and the status bits raised.
    """
    images = parse_image_beats(image_bus)
    groups = parse_coordinate_beats(coordinate_stream)
    results = []
    next_image = 0
    for group in groups:
        while next_image < len(images) and images[next_image][0] != group["image"]:
            next_image += 1
        if next_image == len(images):
            raise ValueError("coordinates of an image that never arrives")
        number, words, image = images[next_image]
        next_image += 1
        t_re, t_im = unpack_template(words)
        measured = register(image, t_re, t_im)
        ox, oy = applied_offset(measured, control, override)
        xs = [x for x, _ in group["clusters"]]
        ys = [y for _, y in group["clusters"]]
        values = sample_all(image, xs, ys, ox, oy) if xs else np.zeros(0, dtype=np.int64)
        results.append({
            "image": number, "measured": measured, "applied": (ox, oy),
            "intensities": [int(v) for v in values],
            "truncated": group["truncated"], "incomplete": group["incomplete"],
        })
    return results


# RESULT STREAM

def pack_results_dense(results):
    """Result beats (data, keep, last) when every beat leaves full: one legal packing."""
    beats = []
    for result in results:
        values = result["intensities"]
        if not values:
            beats.append((0, 0, 1))
            continue
        for start in range(0, len(values), 4):
            chunk = values[start:start + 4]
            data = 0
            for i, value in enumerate(chunk):
                data |= value << (16 * i)
            beats.append((data, (1 << len(chunk)) - 1, int(start + 4 >= len(values))))
    return beats


def unpack_result_beats(beats):
    """Intensities of each image from result beats, checking the packing rules."""
    images = []
    current = []
    for data, keep, last in beats:
        if keep & (keep + 1):
            raise ValueError(f"keep {keep:04b} does not fill from intensity 0")
        for i in range(keep.bit_length()):
            current.append((data >> (16 * i)) & 0xFFFF)
        if last:
            images.append(current)
            current = []
    if current:
        raise ValueError("result stream ends inside an image")
    return images
