# ----------------------------------------------------------------------------
# farrow_design.py
# Cubic Farrow sub-filter design and quantization
# ----------------------------------------------------------------------------

import argparse
from functools import lru_cache

import numpy as np

ORDER        = 3
DEFAULT_TAPS = 8
TAPS_RANGE   = range(8, 13)
PASSBAND     = 0.7            # fraction of pi, tones up to 0.35 fs
MU_LIMIT     = 0.5
COEF_BITS    = 16
COEF_FRAC    = 15

DESIGN_FREQUENCIES = 256
DESIGN_DELAYS      = 65
LAWSON_ITERATIONS  = 100
CHECK_FREQUENCIES  = 1024
CHECK_DELAYS       = 257


def centre_offset(taps):
    return taps // 2 - 1


# ----------------------------------------------------------------------------
# Response
# ----------------------------------------------------------------------------

def response(coefficients, omega, mu):
    """Farrow response H(omega, mu) on the grid omega x mu."""
    taps = coefficients.shape[1]
    kernel = np.exp(-1j * np.outer(omega, np.arange(taps)))
    subfilters = kernel @ coefficients.T
    powers = np.power.outer(mu, np.arange(ORDER + 1))
    return subfilters @ powers.T


def desired(taps, omega, mu):
    return np.exp(-1j * np.outer(omega, centre_offset(taps) + mu))


def design_error(coefficients):
    """Worst complex and magnitude error over the passband and mu, in dB."""
    taps = coefficients.shape[1]
    omega = np.linspace(0.0, PASSBAND * np.pi, CHECK_FREQUENCIES)
    mu = np.linspace(-MU_LIMIT, MU_LIMIT, CHECK_DELAYS)
    actual = response(coefficients, omega, mu)
    complex_error = np.abs(actual - desired(taps, omega, mu)).max()
    magnitude_error = np.abs(np.abs(actual) - 1.0).max()
    return 20 * np.log10(complex_error), 20 * np.log10(magnitude_error)


# ----------------------------------------------------------------------------
# Weighted least squares design
# ----------------------------------------------------------------------------

def design(taps=DEFAULT_TAPS):
    """Sub-filter coefficients c[k][r], shape (ORDER + 1, taps).

    Sub-filter 0 is fixed to a unit impulse at the centre tap, so mu = 0 is an
    exact integer delay and an impulse at mu = 0 leaves no side taps. The other
    sub-filters minimize the weighted squared error over the passband and mu.
    The weights are updated by Lawson's rule, which moves the least-squares
    solution toward the minimax one.
    """
    if taps not in TAPS_RANGE:
        raise ValueError(f"taps must be in {TAPS_RANGE.start}..{TAPS_RANGE.stop - 1}")
    centre = centre_offset(taps)
    omega, mu = np.meshgrid(np.linspace(0.0, PASSBAND * np.pi, DESIGN_FREQUENCIES),
                            np.linspace(-MU_LIMIT, MU_LIMIT, DESIGN_DELAYS),
                            indexing="ij")
    omega = omega.ravel()
    mu = mu.ravel()

    # free sub-filters 1..ORDER
    kernel = np.exp(-1j * np.outer(omega, np.arange(taps)))
    basis = np.hstack([kernel * mu[:, None] ** k for k in range(1, ORDER + 1)])
    target = np.exp(-1j * omega * (centre + mu)) - np.exp(-1j * omega * centre)
    basis = np.vstack([basis.real, basis.imag])
    target = np.concatenate([target.real, target.imag])

    # Lawson reweighting
    weight = np.ones(omega.size)
    for _ in range(LAWSON_ITERATIONS):
        row_weight = np.concatenate([weight, weight])
        normal = basis.T @ (row_weight[:, None] * basis)
        solution = np.linalg.solve(normal, basis.T @ (row_weight * target))
        residual = basis @ solution - target
        error = np.hypot(residual[:omega.size], residual[omega.size:])
        weight = weight * error / error.max()
        weight = weight / weight.mean()

    coefficients = np.zeros((ORDER + 1, taps))
    coefficients[0, centre] = 1.0
    coefficients[1:] = solution.reshape(ORDER, taps)
    return coefficients


# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------

def quantize(coefficients):
    """C[k][r] = round(c[k][r] * 2^-k * 2^15), saturated to 16 bits.

    The centre tap of sub-filter 0 is 1.0 and saturates to 32767, like the
    unit entries of the derotator table.
    """
    high = (1 << (COEF_BITS - 1)) - 1
    low = -(1 << (COEF_BITS - 1))
    scale = 2.0 ** (COEF_FRAC - np.arange(ORDER + 1))
    codes = np.floor(coefficients * scale[:, None] + 0.5).astype(np.int64)
    return np.clip(codes, low, high)


def dequantize(codes):
    scale = 2.0 ** (np.arange(ORDER + 1) - COEF_FRAC)
    return np.asarray(codes, dtype=float) * scale[:, None]


@lru_cache(maxsize=None)
def quantized_coefficients(taps=DEFAULT_TAPS):
    return tuple(tuple(int(code) for code in row) for row in quantize(design(taps)))


def output_bounds(codes):
    """Largest |s_k| and |Horner intermediate| for full-scale input of any sign."""
    stored = np.asarray(codes, dtype=float) * 2.0 ** -COEF_FRAC
    nu = np.linspace(-1.0, 1.0, 2049)
    partial = np.tile(stored[ORDER], (nu.size, 1))
    horner = []
    for k in range(ORDER - 1, -1, -1):
        partial = partial * nu[:, None] + stored[k]
        horner.append(np.abs(partial).sum(axis=1).max())
    return np.abs(stored).sum(axis=1), np.array(horner)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Farrow sub-filter design report")
    parser.add_argument("--taps", type=int, nargs="*", default=list(TAPS_RANGE))
    args = parser.parse_args()

    print(f"{'taps':>4} {'centre':>6} {'float dB':>9} {'quant dB':>9} {'mag dB':>7}"
          f" {'max |s_k|':>24} {'max |t|':>18} {'C_k range':>30}")
    for taps in args.taps:
        coefficients = design(taps)
        codes = quantize(coefficients)
        float_error, _ = design_error(coefficients)
        quant_error, magnitude_error = design_error(dequantize(codes))
        stored_bound, horner_bound = output_bounds(codes)
        ranges = " ".join(f"{row.min()}..{row.max()}" for row in codes[1:])
        print(f"{taps:4d} {centre_offset(taps):6d} {float_error:9.2f} {quant_error:9.2f}"
              f" {magnitude_error:7.2f} {np.array2string(stored_bound, precision=3):>24}"
              f" {np.array2string(horner_bound, precision=3):>18} {ranges:>30}")


if __name__ == "__main__":
    main()
