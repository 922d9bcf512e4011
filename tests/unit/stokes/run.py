#!/usr/bin/env python3
# ------------------------------------------------------------------
# run.py : kkrx_stokes unit check against model/stokes.py
# ------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import channel
import recon
import stokes

BUILD = ROOT / "build" / "dsp" / "unit" / "stokes"
CYCLES = 55296


def channel_w(name, count):
    _, lanes, _ = channel.scenario(name, 2 * count)
    words = [channel.pack_words(lane) for lane in lanes]
    w, _, _ = recon.reconstruct(*words)
    return w[:, 0, :]


def strong_y_w(count):
    """Carrier on X and, in 33 of every 100 words, a Y field far stronger than it."""
    samples = np.zeros((3, count), np.int64)
    for word in range(count):
        before = (word * 33) // 100
        after = ((word + 1) * 33) // 100
        if after == before:
            samples[:, word] = (255, 0, 0)
        elif after % 2:
            samples[:, word] = (64, 120, -120)
        else:
            samples[:, word] = (64, -120, 120)
    words = [channel.pack_words(np.repeat(lane, channel.SAMPLES_PER_WORD)) for lane in samples]
    w, _, _ = recon.reconstruct(*words)
    return w[:, 0, :]


def stimulus(generator):
    w = np.zeros((CYCLES, 3), np.int64)
    valid = np.ones(CYCLES, bool)
    start = np.zeros(CYCLES, bool)

    # Steady channel, continuous stream
    w[0:9600] = channel_w("steady", 9600)
    start[10] = True

    # Carrier beyond the condition
    w[9600:15600] = channel_w("beyond", 6000)
    start[9600] = True

    # PDL, cut short by a new start on full-range values with gaps
    w[15600:17600] = channel_w("pdl", 2000)
    start[15600] = True
    w[17600:23600] = generator.integers(-2048, 2048, (6000, 3))
    valid[17600:23600] = generator.random(6000) < 0.9
    start[17600] = True

    # PDL with gaps in the stream
    w[23600:34600] = channel_w("pdl", 11000)
    valid[23600:34600] = generator.random(11000) < 0.8
    start[23600] = True

    # Carrier block, then nothing for the Y phase
    w[34600:39800] = channel_w("noisy", 5200)
    start[34600] = True

    # Y far stronger than the carrier, beyond the ratio test
    w[45056:55296] = strong_y_w(10240)
    start[45056] = True
    return start, valid, w


def simulate(top, sources, parameters, plusargs, directory, icarus):
    """Builds and runs a bench with Verilator or Icarus, returns its output."""
    if icarus:
        binary = directory / f"{top}.vvp"
        subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(binary),
                        *[f"-P{top}.{name}={value}" for name, value in parameters.items()],
                        *map(str, sources)], check=True, capture_output=True)
        command = ["vvp", "-n", str(binary)]
    else:
        subprocess.run(["verilator", "--binary", "-j", "3", "--top-module", top,
                        *[f"-G{name}={value}" for name, value in parameters.items()],
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(directory / "obj"),
                        *map(str, sources)], check=True, capture_output=True)
        command = [str(directory / "obj" / f"V{top}")]
    plus = [f"+{name}={value}" for name, value in plusargs.items()]
    return subprocess.run(command + plus, capture_output=True, text=True, check=True).stdout


def expected_estimates(start, valid, w):
    results = []
    for finish, carrier_ok, taps in stokes.run_stream(start, valid, w):
        results.append((finish << 204) | (int(carrier_ok) << 202) | (stokes.CARRIER_LEVEL << 192)
                       | stokes.pack_taps(taps))
    return results


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(11)
    start, valid, w = stimulus(generator)
    results = expected_estimates(start, valid, w)

    lines = []
    for cycle in range(CYCLES):
        packed = 0
        for component in range(3):
            packed |= (int(w[cycle, component]) & 0xFFF) << (12 * component)
        lines.append(f"{(int(start[cycle]) << 37) | (int(valid[cycle]) << 36) | packed:010x}\n")
    (BUILD / "stimulus.hex").write_text("".join(lines))
    (BUILD / "expected.hex").write_text("".join(f"{value:055x}\n" for value in results))

    sources = [ROOT / "tests/unit/stokes/stokes_tb.sv", ROOT / "rtl/kkrx_stokes.sv",
               ROOT / "rtl/kkrx_stokes_normalize.sv"]
    output = simulate("stokes_tb", sources, {"CYCLES": CYCLES, "ESTIMATES": len(results)},
                      {"stimulus": BUILD / "stimulus.hex", "expected": BUILD / "expected.hex"},
                      BUILD, "--icarus" in sys.argv)
    print("\n".join(line for line in output.splitlines() if line.startswith(("stokes", "estimate", " "))))
    ok_flags = [(value >> 202) & 1 for value in results]
    print(f"stokes: {len(results)} estimates in the model, carrier_ok {ok_flags}")
    return 0 if ", 0 failed" in output else 1


if __name__ == "__main__":
    sys.exit(main())
