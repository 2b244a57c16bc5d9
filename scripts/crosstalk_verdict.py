#!/usr/bin/env python3
"""Verdict of a crosstalk check report against the list of open items.

Each fault of the report is a flagged net ("flagged NET"), a kind of net without a figure ("no_figure
KIND"), or a fault of the check itself, which is never open. The verdict is PASS with no fault, OPEN when
every fault is listed for the level in the open list with a reason, and FAIL otherwise; a listed item
that the report no longer shows is named, so that the list can be cut. Exits with 1 on FAIL.
Usage: crosstalk_verdict.py LEVEL REPORT OPEN_LIST
"""

import re
import sys


def faults_of(path):
    faults = []
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].endswith('crosstalk check'):
        return ['check: the report has no verdict line']
    for line in lines:
        words = line.split()
        if words[:1] == ['net'] and words[-1] == 'FLAGGED':
            faults.append(f'flagged {words[1]}')
        match = re.match(r'FAIL (\w+) nets: (\d+) flagged, (\d+) without a figure', line)
        if match and int(match.group(3)):
            faults.append(f'no_figure {match.group(1)}')
        if line.startswith('fault: ') and 'flagged' not in line and 'without a figure' not in line:
            faults.append('check: ' + line[len('fault: '):])
    if lines[-1].startswith('FAIL') and not faults:
        faults.append('check: FAIL without a fault')
    return faults


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, report, open_list = sys.argv[1:]
    listed = {}
    for number, line in enumerate(open(open_list), start=1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = line.split(None, 3)
        if len(words) < 4 or not words[3].strip():
            raise SystemExit(f'{open_list}:{number}: want LEVEL KIND NAME REASON')
        if words[0] == level:
            listed[f'{words[1]} {words[2]}'] = words[3]
    faults = faults_of(report)
    unlisted = [f for f in faults if f not in listed]
    for fault in faults:
        print(f'  {fault}: ' + (f'open ({listed[fault]})' if fault in listed else 'not listed'))
    for item in listed:
        if item not in faults:
            print(f'  {item}: listed as open, but the report no longer shows it')
    verdict = 'FAIL' if unlisted else 'OPEN' if faults else 'PASS'
    print(f'{level}: crosstalk {verdict} ({len(faults)} fault(s), {len(faults) - len(unlisted)} listed as open)')
    sys.exit(1 if unlisted else 0)


if __name__ == '__main__':
    main()
