#!/usr/bin/env python3
# Traceback vectors from the trellis reference model

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

import eq_trellis_model as model  # noqa: E402
import eq_trellis_vectors as trellis_vectors  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="write traceback vectors from the reference model")
    parser.add_argument("--bursts", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sova", "sova_vectors.hex"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    for n in range(args.bursts):
        kinds = [name for name in trellis_vectors.KINDS if name != "fit"]
        kind = kinds[n % len(kinds)]
        tsc = n % 8
        g = trellis_vectors.random_taps(rng, kind)
        w = trellis_vectors.random_samples(rng, kind, g, tsc)
        result = model.equalize(g, w, tsc)
        assert len(result["dec"]) == 148 and len(result["md"]) == 232 and len(result["soft_words"]) == 116
        weakest = min(min(r) for m, r in enumerate(result["rel"]) if m in model.DATA_SYMBOLS)
        print("burst %d: %s, TSC%d, weakest reliability %d" % (n, kind, tsc, weakest))
        lines.append("// burst %d %s" % (n, kind))
        lines += ["%016x" % word for word in result["dec"]]
        lines += ["%016x" % word for word in result["md"]]
        lines += ["%016x" % word for word in result["soft_words"]]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d bursts to %s" % (args.bursts, args.out))


if __name__ == "__main__":
    main()
