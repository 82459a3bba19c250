#!/usr/bin/env python3
"""Table of the reset_after_last probe: each run's CASE lines, by RTL, source and offset."""
import argparse
import re
import sys

CAMERAS = 4
OFFSETS = 6
CASE = re.compile(r'^CASE camera (\d) offset (\d): (pass|\d+ failures)$')
EDGE = re.compile(r'cam(\d)_ready reads 0 at reset edge (\d) without a transfer')


def read_run(path):
    cases = {}
    edges = {}
    pending = {}
    with open(path) as log:
        for line in log:
            failure = EDGE.search(line)
            if failure:
                pending[int(failure.group(1))] = failure.group(2)
            match = CASE.match(line.strip())
            if not match:
                continue
            camera, offset, verdict = int(match.group(1)), int(match.group(2)), match.group(3)
            if (camera, offset) in cases:
                sys.exit(f'FAIL {path}: camera {camera} offset {offset} reported twice')
            if verdict == 'pass':
                cases[camera, offset] = 'pass'
            else:
                edge = pending.pop(camera, None)
                if edge is None:
                    sys.exit(f'FAIL {path}: camera {camera} offset {offset} failed on another rule than the readies at reset')
                cases[camera, offset] = f'fail at reset edge {edge}'
            pending.clear()
    missing = [(c, o) for c in range(CAMERAS) for o in range(OFFSETS) if (c, o) not in cases]
    if missing:
        sys.exit(f'FAIL {path}: {len(missing)} of {CAMERAS * OFFSETS} cases have no CASE line, first camera {missing[0][0]} offset {missing[0][1]}')
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='NAME=LOG')
    args = parser.parse_args()
    for run in args.runs:
        name, path = run.split('=', 1)
        cases = read_run(path)
        for offset in range(OFFSETS):
            verdicts = sorted({cases[camera, offset] for camera in range(CAMERAS)})
            print(f'{name} offset {offset}: {" / ".join(verdicts)}')


if __name__ == '__main__':
    main()
