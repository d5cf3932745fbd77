"""Tone engine arithmetic"""

import math

ROTATIONS_DEFAULT = 14
ROTATIONS_RANGE = (14, 18)

GUARD_BITS = 4
ANGLE_WIDTH = 20
PHASE_WIDTH = 16
DISS_MAX = 32767


class WidthOverflow(ArithmeticError):
    pass


# Set by the vector generator and the error scripts, so that a value that does
# not fit its register raises instead of wrapping silently.
strict = False


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fit(value, bits, label):
    wrapped = wrap(value, bits)
    if strict and wrapped != value:
        raise WidthOverflow(f"{label}: {value} does not fit {bits} bits")
    return wrapped


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def atan_table(rotations):
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_WIDTH))
            for i in range(rotations)]


def demod_width(guard):
    return 18 + guard


def vector_width(guard):
    return 19 + guard


def check_rotations(rotations):
    low, high = ROTATIONS_RANGE
    if rotations % 2 or not low <= rotations <= high:
        raise ValueError(f"ROTATIONS must be even and in {low}..{high}, got {rotations}")


def scale_correct(value, bits):
    # K ~ 2^-1 (1 + 2^-2)(1 - 2^-5)(1 + 2^-9)(1 + 2^-10)
    v1 = fit(value + (value >> 2), bits, "scale v1")
    v2 = fit(v1 - (v1 >> 5), bits, "scale v2")
    v3 = fit(v2 + (v2 >> 9), bits, "scale v3")
    v4 = fit(v3 + (v3 >> 10), bits, "scale v4")
    return v4 >> 1


def quadrant_fold(phase):
    p20 = unsigned(phase, 32) >> 12
    quadrant = ((p20 + (1 << 17)) >> 18) & 3
    residual = wrap(p20 - quadrant * (1 << 18), ANGLE_WIDTH)
    return quadrant, residual


def fold_sample(i_sample, q_sample, quadrant):
    if quadrant == 0:
        return i_sample, q_sample
    if quadrant == 1:
        return q_sample, -i_sample
    if quadrant == 2:
        return -i_sample, -q_sample
    return -q_sample, i_sample


def demodulate(i_sample, q_sample, phase, rotations=ROTATIONS_DEFAULT, guard=GUARD_BITS):
    """Rotate a sample by minus the NCO phase and correct the gain, in sample units x 2^guard."""
    width = demod_width(guard)
    table = atan_table(rotations)
    quadrant, residual = quadrant_fold(phase)
    folded_x, folded_y = fold_sample(i_sample, q_sample, quadrant)
    x = fit(folded_x << guard, width, "demod x0")
    y = fit(folded_y << guard, width, "demod y0")
    z = wrap(-residual, ANGLE_WIDTH)

    # rotation mode
    for i in range(rotations):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        x = fit(x, width, f"demod x{i + 1}")
        y = fit(y, width, f"demod y{i + 1}")
        z = fit(z, ANGLE_WIDTH, f"demod z{i + 1}")

    return scale_correct(x, width), scale_correct(y, width)


def split_fit(fit_word):
    center_i = wrap(fit_word, 16)
    center_q = wrap(fit_word >> 16, 16)
    ref_angle = unsigned(fit_word >> 32, 16)
    scale = unsigned(fit_word >> 48, 16)
    return center_i, center_q, ref_angle, scale


def join_fit(center_i, center_q, ref_angle, scale):
    return (unsigned(center_i, 16)
            | unsigned(center_q, 16) << 16
            | unsigned(ref_angle, 16) << 32
            | unsigned(scale, 16) << 48)


def circle_transform(xd, yd, center_i, center_q, guard=GUARD_BITS):
    x = fit(xd - (center_i << guard), vector_width(guard), "circle x")
    y = fit(yd - (center_q << guard), vector_width(guard), "circle y")
    return x, y


def vectoring(x, y, ref_angle, rotations=ROTATIONS_DEFAULT, guard=GUARD_BITS):
    """Return the angle of (x, y) less the reference angle, and the uncorrected magnitude."""
    width = vector_width(guard)
    table = atan_table(rotations)
    z = -(unsigned(ref_angle, 16) << 4)
    if x < 0:
        x, y = -x, -y
        z += 1 << 19
    x = fit(x, width, "vector x0")
    y = fit(y, width, "vector y0")
    z = wrap(z, ANGLE_WIDTH)

    for i in range(rotations):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        x = fit(x, width, f"vector x{i + 1}")
        y = fit(y, width, f"vector y{i + 1}")
        z = wrap(z, ANGLE_WIDTH)

    return z, x


def round_phase(z):
    return wrap((z + 8) >> 4, PHASE_WIDTH)


def dissipation(m, scale, guard=GUARD_BITS):
    mc = scale_correct(m, vector_width(guard))
    d = min((mc * unsigned(scale, 16)) >> (10 + guard), DISS_MAX)
    return mc, d


def filter_dissipation(diss_filt, d, diss_shift):
    difference = fit(d - diss_filt, 17, "diss difference")
    return diss_filt + (difference >> (diss_shift & 15))


def split_loop_state(state):
    prev_phase = wrap(state >> 16, 16)
    diss_filt = unsigned(state, 16)
    return prev_phase, diss_filt


def join_loop_state(prev_phase, diss_filt):
    return unsigned(prev_phase, 16) << 16 | unsigned(diss_filt, 16)


def pi_step(word, phase, prev_phase, kp, ki):
    dphi = fit(phase - prev_phase, 17, "dphi")
    dw = unsigned(unsigned(kp, 16) * dphi + unsigned(ki, 16) * phase, 32)
    return unsigned(word + dw, 32)


def process_sample(i_sample, q_sample, phase, word, loop_state, fit_word,
                   kp, ki, diss_shift, rotations=ROTATIONS_DEFAULT):
    """One valid visit of one tone, from the words read to the words written."""
    check_rotations(rotations)
    center_i, center_q, ref_angle, scale = split_fit(fit_word)
    prev_phase, diss_filt = split_loop_state(loop_state)

    xd, yd = demodulate(i_sample, q_sample, phase, rotations)
    x, y = circle_transform(xd, yd, center_i, center_q)
    z, m = vectoring(x, y, ref_angle, rotations)
    tone_phase = round_phase(z)
    mc, d = dissipation(m, scale)
    diss_next = filter_dissipation(diss_filt, d, diss_shift)
    word_next = pi_step(word, tone_phase, prev_phase, kp, ki)

    return {
        "xd": xd,
        "yd": yd,
        "phase": tone_phase,
        "m": m,
        "mc": mc,
        "d": d,
        "diss_filt": diss_next,
        "loop_state": join_loop_state(tone_phase, diss_next),
        "word": word_next,
    }
