"""Bit-exact reference model of the milkweed-dof depth-of-field filter.

The blur kernel is the two-component complex Gaussian-phasor approximation of
a disc, with the component parameters published in O. Niemitalo,
"Circularly symmetric convolution and lens blur" (table of component
parameters, two components). Each component c gives the 1-D kernel

    f_c(u) = exp(-a_c u^2) * (cos(b_c u^2) + i sin(b_c u^2)),  |u| <= 1

and the 2-D response is sum_c A_c Re(f_c(x) f_c(y)) + B_c Im(f_c(x) f_c(y)).
"""

import math

# component parameters (a, b, A, B)
COMPONENTS = (
    (0.886528, 5.268909, 0.411259, -0.548794),
    (1.960518, 1.558213, 0.513282, 4.561110),
)

RMAX_DEFAULT = 5

# depth to radius bin
FOCUS_BITS = 8
STRENGTH_BITS = 8
STRENGTH_SHIFT = 6
BIN_BITS = 5

# fixed-point formats
PIXEL_BITS = 10
HCOEFF_BITS = 12
HCOEFF_FRAC = 10
INTER_BITS = 16
INTER_FRAC = 4
VCOEFF_BITS = 16
VCOEFF_FRAC = 12
HSHIFT = HCOEFF_FRAC - INTER_FRAC
VSHIFT = INTER_FRAC + VCOEFF_FRAC
VSUM_BITS = 32

PIXEL_MAX = (1 << PIXEL_BITS) - 1
MAX_WIDTH = 256


def rhu(value, shift):
    """Round half up, then drop `shift` fraction bits (arithmetic shift)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def num_bins(rmax):
    return 4 * rmax + 1


def radius_bin(depth, focus, strength, bypass, rmax=RMAX_DEFAULT):
    if bypass:
        return 0
    scaled = rhu(abs(depth - focus) * strength, STRENGTH_SHIFT)
    return min(4 * rmax, scaled)


def _kernel(bin_index, rmax):
    """Normalized complex taps h[c][k], k = 0..rmax, for one bin."""
    radius = bin_index / 4.0
    taps = []
    for a, b, _, _ in COMPONENTS:
        row = []
        for k in range(rmax + 1):
            u = k / radius
            if u <= 1.0:
                envelope = math.exp(-a * u * u)
                row.append(complex(envelope * math.cos(b * u * u),
                                   envelope * math.sin(b * u * u)))
            else:
                row.append(0j)
        taps.append(row)

    # the 2-D kernel sums to one
    total = 0.0
    for c, (_, _, weight_a, weight_b) in enumerate(COMPONENTS):
        line_sum = taps[c][0] + 2 * sum(taps[c][1:])
        square = line_sum * line_sum
        total += weight_a * square.real + weight_b * square.imag
    scale = 1.0 / math.sqrt(total)
    return [[t * scale for t in row] for row in taps]


def _quantize(value, frac, bits):
    q = int(math.floor(value * (1 << frac) + 0.5))
    assert fits_signed(q, bits), (value, q)
    return q


def coefficient_tables(rmax=RMAX_DEFAULT):
    """Integer tables hcoef[bin][c][part][k] and vcoef[bin][c][part][k].

    Row pass: part 0 is the real and part 1 the imaginary tap.
    Column pass: part 0 multiplies the real intermediate and part 1 the
    imaginary one; the recombination weights A and B are folded in, so only
    the real part of the 2-D response is formed.
    """
    hcoef = []
    vcoef = []
    for bin_index in range(num_bins(rmax)):
        hb = [[[0] * (rmax + 1) for _ in range(2)] for _ in COMPONENTS]
        vb = [[[0] * (rmax + 1) for _ in range(2)] for _ in COMPONENTS]
        if bin_index == 0:
            # identity: the pixel passes unchanged
            hb[0][0][0] = 1 << HCOEFF_FRAC
            vb[0][0][0] = 1 << VCOEFF_FRAC
        else:
            taps = _kernel(bin_index, rmax)
            for c, (_, _, weight_a, weight_b) in enumerate(COMPONENTS):
                for k in range(rmax + 1):
                    t = taps[c][k]
                    hb[c][0][k] = _quantize(t.real, HCOEFF_FRAC, HCOEFF_BITS)
                    hb[c][1][k] = _quantize(t.imag, HCOEFF_FRAC, HCOEFF_BITS)
                    folded_re = weight_a * t.real + weight_b * t.imag
                    folded_im = weight_b * t.real - weight_a * t.imag
                    vb[c][0][k] = _quantize(folded_re, VCOEFF_FRAC, VCOEFF_BITS)
                    vb[c][1][k] = _quantize(folded_im, VCOEFF_FRAC, VCOEFF_BITS)
        hcoef.append(hb)
        vcoef.append(vb)
    return hcoef, vcoef


def row_pass(samples, bin_index, hcoef, rmax):
    """One color of one output column: samples[0..2*rmax], centre at rmax.

    Returns [(re, im) for c in components], each a 16-bit signed integer.
    """
    pre = [samples[rmax]]
    for k in range(1, rmax + 1):
        pre.append(samples[rmax - k] + samples[rmax + k])
    result = []
    for c in range(len(COMPONENTS)):
        parts = []
        for part in range(2):
            acc = sum(hcoef[bin_index][c][part][k] * pre[k] for k in range(rmax + 1))
            value = rhu(acc, HSHIFT)
            assert fits_signed(value, INTER_BITS), value
            parts.append(value)
        result.append(tuple(parts))
    return result


def column_sum(taps, bin_index, vcoef, rmax):
    """One color of one output pixel: taps[0..2*rmax] are row-pass results
    (as returned by row_pass) of rows y-rmax..y+rmax, centre at rmax.
    Returns the full-precision sum at 2^-VSHIFT pixel units."""
    acc = 0
    for c in range(len(COMPONENTS)):
        for part in range(2):
            for k in range(rmax + 1):
                if k == 0:
                    q = taps[rmax][c][part]
                else:
                    q = taps[rmax - k][c][part] + taps[rmax + k][c][part]
                acc += vcoef[bin_index][c][part][k] * q
    assert fits_signed(acc, VSUM_BITS), acc
    return acc


def output_sample(acc):
    return max(0, min(PIXEL_MAX, rhu(acc, VSHIFT)))


def filter_stripe(pixels, focus, strength, bypass, rmax=RMAX_DEFAULT, tables=None):
    """Filter one stripe.

    pixels: list of L lines, each a list of W tuples (r, g, b, depth).
    Returns L lines of W - 2*rmax tuples (r, g, b).
    """
    hcoef, vcoef = tables if tables else coefficient_tables(rmax)
    lines = len(pixels)
    width = len(pixels[0])
    assert lines >= 1 and 2 * rmax + 1 <= width <= MAX_WIDTH
    out_width = width - 2 * rmax

    bins = [[radius_bin(p[3], focus, strength, bypass, rmax) for p in line] for line in pixels]

    # row pass: inter[y][x][color] = [(re, im) per component]
    inter = []
    for y in range(lines):
        row = []
        for x in range(out_width):
            centre = x + rmax
            per_color = []
            for color in range(3):
                window = [pixels[y][centre + d][color] for d in range(-rmax, rmax + 1)]
                per_color.append(row_pass(window, bins[y][centre], hcoef, rmax))
            row.append(per_color)
        inter.append(row)

    # column pass with the edge rows replicated
    out = []
    for y in range(lines):
        row = []
        for x in range(out_width):
            bin_index = bins[y][x + rmax]
            pixel = []
            for color in range(3):
                taps = [inter[min(max(y + d, 0), lines - 1)][x][color]
                        for d in range(-rmax, rmax + 1)]
                pixel.append(output_sample(column_sum(taps, bin_index, vcoef, rmax)))
            row.append(tuple(pixel))
        out.append(row)
    return out
