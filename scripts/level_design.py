#!/usr/bin/env python3
"""Four-lane design file"""

import argparse
import json
import sys

LEVELS = {
    "path_stepper_lanes4": {
        "defines": ["PATH_STEPPER_LANES=4"],
        "goal": {"figure": "bench_path_cycles", "claimed": 144},
    },
}


def level_design(base, level):
    design = dict(base)
    design.update(LEVELS[level])
    return design


def main():
    parser = argparse.ArgumentParser(description="Write a level's design file from design.json")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = json.load(handle)
    text = json.dumps(level_design(base, args.level), indent=2) + "\n"

    # Compare the committed file with what the base gives
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"FAIL  {args.out} can't be read: {error}")
            return 1
        if committed != text:
            print(f"FAIL  {args.out} differs from what {args.base} gives: run make designs")
            return 1
        print(f"PASS  {args.out} follows {args.base}")
        return 0

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"Wrote {args.out} from {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
