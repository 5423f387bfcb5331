import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import moab_model as mm

ALL_ONES = 0x0000
BALANCED = 0x00FF
INTERFERERS = 7
BLOCK = 4096
CHECKED = 2000


def rnd(x, shift):
    return (x + (np.int64(1) << (shift - 1))) >> shift


def sat(x, lo, hi):
    return np.minimum(np.maximum(x, lo), hi)


class Fingers:
    """The finger-symbol arithmetic of moab_model, vectorized over fingers."""

    def __init__(self, codes, mus, y_shift):
        self.count = len(codes)
        self.codes = codes
        self.s = np.array([mm.code_chips(code) for code in codes], dtype=np.int64)
        self.shift = np.array(mus, dtype=np.int64)[:, None] + 8
        self.y_shift = y_shift
        self.w_i = np.zeros((self.count, 16), dtype=np.int64)
        self.w_q = np.zeros((self.count, 16), dtype=np.int64)

    def update(self, r_i, r_q):
        s = self.s
        z_i = (s * r_i).sum(1, keepdims=True)
        z_q = (s * r_q).sum(1, keepdims=True)
        p_i = 16 * r_i - s * z_i
        p_q = 16 * r_q - s * z_q

        acc_i = 256 * z_i[:, 0] + rnd(self.w_i * r_i + self.w_q * r_q, 1).sum(1)
        acc_q = 256 * z_q[:, 0] + rnd(self.w_i * r_q - self.w_q * r_i, 1).sum(1)
        c_i = (s * self.w_i).sum(1, keepdims=True)
        c_q = (s * self.w_q).sum(1, keepdims=True)
        y_i = sat(rnd(acc_i, self.y_shift + 6), -2048, 2047)[:, None]
        y_q = sat(rnd(acc_q, self.y_shift + 6), -2048, 2047)[:, None]

        scale = np.int64(1) << (self.shift - 4)
        e_i = -(scale * s * c_i + (y_i * p_i + y_q * p_q))
        e_q = -(scale * s * c_q + (y_i * p_q - y_q * p_i))
        raw_i = self.w_i + rnd(e_i, self.shift)
        raw_q = self.w_q + rnd(e_q, self.shift)
        self.w_i = sat(raw_i, -2047, 2047)
        self.w_q = sat(raw_q, -2047, 2047)

        saturated = ((raw_i != self.w_i) | (raw_q != self.w_q)).any(1)
        c_new = np.maximum(np.abs((s * self.w_i).sum(1)), np.abs((s * self.w_q).sum(1)))
        return np.stack([y_i[:, 0], y_q[:, 0]], 1), c_new, saturated


class Signal:
    """Random QPSK on the finger's code plus interferers with their own codes and noise."""

    def __init__(self, rng, codes, desired, interference, noise):
        self.rng = rng
        count = len(codes)
        self.s = np.array([mm.code_chips(code) for code in codes], dtype=np.float64)
        self.interferer_codes = rng.choice([-1.0, 1.0], size=(count, INTERFERERS, 16))
        self.gain = desired * np.exp(2j * np.pi * rng.random(count))
        self.interferer_gain = interference * np.exp(2j * np.pi * rng.random((count, INTERFERERS)))
        self.noise = noise

    def block(self):
        rng = self.rng
        count = self.s.shape[0]
        data = rng.choice([-1.0, 1.0], size=(BLOCK, count, 2)) @ np.array([1, 1j])
        value = (self.gain * data)[:, :, None] * self.s
        others = rng.choice([-1.0, 1.0], size=(BLOCK, count, INTERFERERS, 2)) @ np.array([1, 1j])
        value += np.einsum("bfi,fik->bfk", others * self.interferer_gain, self.interferer_codes)
        value += self.noise * (rng.standard_normal(value.shape) + 1j * rng.standard_normal(value.shape))
        r_i = np.clip(np.floor(value.real + 0.5), -128, 127).astype(np.int64)
        r_q = np.clip(np.floor(value.imag + 0.5), -128, 127).astype(np.int64)
        return r_i, r_q


def cross_check(fingers, r_i, r_q, y):
    """Repeats one update with the scalar model and fails on any difference."""
    for number in range(fingers.count):
        samples = list(zip(r_i[number].tolist(), r_q[number].tolist()))
        weights = list(zip(fingers.previous_i[number].tolist(), fingers.previous_q[number].tolist()))
        y_ref, w_ref = mm.finger_symbol(samples, fingers.codes[number], weights,
                                        int(fingers.shift[number, 0]) - 8, fingers.y_shift)
        w_vec = list(zip(fingers.w_i[number].tolist(), fingers.w_q[number].tolist()))
        if tuple(y[number].tolist()) != y_ref or w_vec != w_ref:
            raise SystemExit(f"vectorized update differs from moab_model on finger {number}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--updates", type=int, default=1_000_000)
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    # FINGERS
    codes = [ALL_ONES, ALL_ONES, ALL_ONES, BALANCED, BALANCED, BALANCED, 0x6B1D, 0x6B1D]
    mus = [0, 4, 8, 0, 4, 8, 4, 8]
    rng = np.random.default_rng(args.seed)
    fingers = Fingers(codes, mus, y_shift=2)
    signal = Signal(rng, codes, desired=12.0, interference=9.0, noise=6.0)

    # RUN
    started = time.time()
    largest = np.zeros(fingers.count, dtype=np.int64)
    largest_saturated = np.zeros(fingers.count, dtype=np.int64)
    saturated_updates = np.zeros(fingers.count, dtype=np.int64)
    checkpoints = sorted({10 ** k for k in range(1, 7)} | {args.updates})
    rows = []
    done = 0
    while done < args.updates:
        r_i, r_q = signal.block()
        for index in range(min(BLOCK, args.updates - done)):
            if done < CHECKED:
                fingers.previous_i = fingers.w_i.copy()
                fingers.previous_q = fingers.w_q.copy()
            y, c_new, saturated = fingers.update(r_i[index], r_q[index])
            if done < CHECKED:
                cross_check(fingers, r_i[index], r_q[index], y)
            clean = ~saturated
            largest[clean] = np.maximum(largest[clean], c_new[clean])
            largest_saturated[saturated] = np.maximum(largest_saturated[saturated], c_new[saturated])
            saturated_updates += saturated
            done += 1
            if done in checkpoints:
                norm = np.sqrt((fingers.w_i ** 2 + fingers.w_q ** 2).sum(1))
                rows.append((done, largest.copy(), norm))
    elapsed = time.time() - started

    # REPORT
    lines = [f"{args.updates} updates a finger, {fingers.count} fingers, {elapsed:.0f} s, "
             f"first {CHECKED} updates checked against moab_model"]
    lines.append("finger  code    MU  largest |c| unsaturated  saturated updates  largest |c| saturated")
    for number in range(fingers.count):
        lines.append(f"{number:6d}  {codes[number]:04x}  {mus[number]:3d}  {largest[number]:24d}  "
                     f"{saturated_updates[number]:17d}  {largest_saturated[number]:21d}")
    lines.append("updates   largest |c| so far (all fingers)  weight norm by finger")
    for done, so_far, norm in rows:
        lines.append(f"{done:8d}  {int(so_far.max()):31d}  " + " ".join(f"{value:6.0f}" for value in norm))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    if largest.max() > 8:
        raise SystemExit(f"code sum reached {largest.max()} without saturation, above the bound of 8")


if __name__ == "__main__":
    main()
