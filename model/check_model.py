# ==============================================================================
# check_model.py : hand-computed figures checked against the model
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kindula_model as km

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def identity(tap0, others=()):
    taps = [tap0] + list(others) + [0] * (km.TAPS - 1 - len(others))
    value = 0
    for j, h in enumerate(taps):
        value |= (h & 0xFF) << (8 * j)
    return value


def figures():
    """(name, model value, hand value) from the interface specification."""
    checks = []

    # edge model rounding and clamp (section 3.1)
    checks.append(("fir half rounds up", km.edge_model([32], identity(1))[0], 1))
    checks.append(("fir below half rounds down", km.edge_model([31], identity(1))[0], 0))
    checks.append(("fir minus half rounds up to 0", km.edge_model([32], identity(-1))[0], 0))
    checks.append(("fir clamp high", km.edge_model([255], identity(127))[0], 255))
    checks.append(("fir clamp low", km.edge_model([255], identity(-128))[0], 0))
    checks.append(("fir unity gain", km.edge_model([200], identity(64))[0], 200))
    checks.append(("fir zero before line start", km.edge_model([100, 0], identity(0, [64]))[0], 0))
    checks.append(("fir second tap", km.edge_model([100, 0], identity(0, [64]))[1], 100))
    checks.append(("fir mixed taps", km.edge_model([10, 20], identity(64, [-32]))[1], 15))

    # offset loop saturation (section 3.2): 2047 + 1020 - 511 = 2556 before saturation
    checks.append(("loop sum at top", 2047 + ((16 * 510) >> 3) - (2047 >> 2), 2556))
    checks.append(("loop saturates high", km.loop_step(2047, 255, 255, 0, 0, 3), 2047))
    checks.append(("loop saturates low", km.loop_step(-2048, 0, 0, 255, 255, 3), -2048))
    checks.append(("loop floor of negative", km.loop_step(0, 0, 0, 0, 1, 5), -1))
    checks.append(("loop bias decay", km.loop_step(100, 0, 0, 0, 0, 3), 75))
    checks.append(("loop negative decay", km.loop_step(-1, 0, 0, 0, 0, 10), 0))

    # shift clamp (section 5.2)
    checks.append(("k 0 acts as 3", km.clamp_shift(0), 3))
    checks.append(("k 2 acts as 3", km.clamp_shift(2), 3))
    checks.append(("k 11 acts as 10", km.clamp_shift(11), 10))
    checks.append(("k 15 acts as 10", km.clamp_shift(15), 10))
    checks.append(("k 7 kept", km.clamp_shift(7), 7))

    # residual and comparator (section 3.3)
    checks.append(("residual peak", km.residual(255, 0, -2048), 6128))
    runs = km.line_runs([0, 10, 10, 0, 10], [0, 0, 0, 0, 0], 0, 9)
    checks.append(("runs found", runs, [(1, 2, 160), (4, 1, 160)]))
    checks.append(("threshold is exclusive", km.line_runs([10], [0], 0, 10), []))

    # records (section 4.1)
    checks.append(("defect record", km.defect_record(1, 300, 1023, 1024, 6128),
                   (1 << 62) | (300 << 53) | (1023 << 43) | (1024 << 32) | (6128 << 19)))
    checks.append(("overflow record", km.overflow_record(0, 5, 7, 2047),
                   (1 << 63) | (7 << 53) | (2047 << 32) | (5 << 10)))

    # line order (section 2.2)
    checks.append(("0 after 511", km.after(0, 511), True))
    checks.append(("256 apart is neither", (km.after(256, 0), km.after(0, 256)), (False, False)))
    checks.append(("noted line forgotten at a header pair", noted_lines(), [(1, "done"), (256, "done")]))
    return checks


def noted_lines():
    """Captured line 0 dropped by rule 5, then lines 1 and 256 with 4 idle cycles before each header.

    Rendered header 256 waits for its captured header. Rule 6 would drop it
    against a noted line 0 kept past the header pair of line 1.
    """
    def beats(number):
        pixels = [km.Beat(0, int(i == km.LINE_BEATS - 1), i) for i in range(km.LINE_BEATS)]
        return [km.Beat(1, 0, km.header_data(number))] + pixels

    captured = {}
    t = 20
    for number in (0, 1, 256):
        for i, beat in enumerate(beats(number)):
            captured[t + i] = beat
        t += km.LINE_BEATS + 1 + 4
    rendered = [(18 + i, beat) for i, beat in enumerate(beats(1) + beats(256))]
    lines, _, _ = km.simulate_aligner(0, captured, rendered, [(-10, 0)], t + 100)
    return [(line.number, line.status) for line in lines]


def case_figures(folder):
    """A run's committed records and read frames against the model run on its stimulus."""
    def words(name):
        with open(os.path.join(folder, name)) as f:
            return [w.strip() for w in f if w.strip() and not w.startswith("#")]

    commands = km.parse_stimulus("\n".join(words("stim.txt")))
    written = [(c.expect[0], c.expect[1]) for c in sorted(commands, key=lambda c: c.cycle)
               if c.op == "Q"]
    result = km.evaluate(commands)
    reads = [(c.expect[0], c.expect[1]) for _, c in result.ring_ops if c.op == "Q"]
    name = os.path.relpath(folder, ROOT)
    checks = [("%s read frames" % name, reads, written)]
    for beam in (0, 1):
        records = [int(w, 16) for w in words("expect%d.txt" % beam)]
        checks.append(("%s beam %d records" % (name, beam), result.expect[beam], records))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="expect a wrong residual peak")
    parser.add_argument("--case", action="append", default=[],
                        help="run folder whose files are checked against the model")
    parser.add_argument("--core-period-ns", type=float, default=km.CORE_NS,
                        help="clk period that the runs of --case were written for")
    args = parser.parse_args()
    km.set_core_period(args.core_period_ns)

    checks = figures()
    if args.broken:
        checks.append(("residual peak, wrong on purpose", km.residual(255, 0, -2048), 6127))
    for folder in args.case:
        checks += case_figures(folder)

    failed = 0
    for name, got, want in checks:
        if got != want:
            failed += 1
            print("FAIL %s: model %.200r, expected %.200r" % (name, got, want))
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
