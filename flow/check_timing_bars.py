#!/usr/bin/env python3
# Timing of both levels against release 1.2's recorded figures
import argparse
import csv
import json
import re
import sys

BAR_PS = 50

parser = argparse.ArgumentParser()
parser.add_argument('--recorded', required=True, help="runs/signoff.csv, release 1.2's sign-off figures")
parser.add_argument('--recorded-kit', required=True, help="release 1.2's figures at the kit's Liberty")
parser.add_argument('--signoff-channel', required=True, help='report.json of the channel sign-off run')
parser.add_argument('--signoff-top', required=True, help='report.json of the top sign-off run')
parser.add_argument('--channel-reports', required=True, help="the channel's final reports folder")
parser.add_argument('--flat-logs', required=True, nargs='+', help='flat timing log of each mode')
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print('FAIL timing-bars: ' + text)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail('cannot read %s (%s)' % (path, error.strerror))
        return None


def recorded_rows(path):
    text = read_text(path)
    if text is None:
        return {}
    rows = {}
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith('#')]
    for row in csv.DictReader(lines):
        try:
            rows[(row['name'], row['figure'])] = float(row['value'])
        except (KeyError, TypeError, ValueError):
            fail('%s: unparsed row %s' % (path, row))
    return rows


def signoff_figures(path):
    text = read_text(path)
    if text is None:
        return {}
    try:
        return json.loads(text)['figures']
    except (ValueError, KeyError):
        fail('%s holds no figures' % path)
        return {}


# Worst setup and hold over the final reports' corners
# Each line reads "slow: setup WNS 0.105 ns, TNS ..., hold WNS 0.276 ns, ..."
def channel_kit_figures(folder):
    setups = []
    holds = []
    for corner in ('slow', 'typ', 'fast'):
        path = '%s/8_final_timing_%s.txt' % (folder, corner)
        text = read_text(path)
        if text is None:
            continue
        match = re.search(r'^%s: setup WNS (-?[0-9.]+) ns, .*hold WNS (-?[0-9.]+) ns' % corner, text, re.M)
        if not match:
            fail('%s: no line with setup and hold WNS' % path)
            continue
        setups.append(float(match.group(1)))
        holds.append(float(match.group(2)))
    return (min(setups) if len(setups) == 3 else None, min(holds) if len(holds) == 3 else None)


# Worst setup and hold over every mode and corner of flat timing
# Each log has lines such as "PASS setup: func slow: WNS 0.105 ns, TNS 0.000 ns"
def flat_figures(paths):
    setups = []
    holds = []
    complete = True
    for path in paths:
        text = read_text(path)
        if text is None:
            complete = False
            continue
        found = {'setup': 0, 'hold': 0}
        for kind, value in re.findall(r'^(?:PASS|FAIL) (setup|hold): \S+ \S+: WNS (-?[0-9.]+) ns', text, re.M):
            (setups if kind == 'setup' else holds).append(float(value))
            found[kind] += 1
        if not found['setup'] or not found['hold']:
            fail('%s: no setup or no hold line' % path)
            complete = False
    if not complete:
        return (None, None)
    return (min(setups), min(holds))


recorded = recorded_rows(args.recorded)
recorded_kit = recorded_rows(args.recorded_kit)
channel_signoff = signoff_figures(args.signoff_channel)
top_signoff = signoff_figures(args.signoff_top)
channel_kit = channel_kit_figures(args.channel_reports)
flat = flat_figures(args.flat_logs)

# Level, Liberty revision, figure, release 1.2's row, the figure now
# The top is timed at 0.1.4 by flat timing alone, with the channels in it.
checks = [
    ('tullow_channel', '0.1.3', 'setup', recorded, ('tullow_channel', 'setup_slack_ns'), channel_signoff.get('setup_slack_ns')),
    ('tullow_channel', '0.1.3', 'hold', recorded, ('tullow_channel', 'hold_slack_ns'), channel_signoff.get('hold_slack_ns')),
    ('tullow_exc', '0.1.3', 'setup', recorded, ('tullow_exc', 'setup_slack_ns'), top_signoff.get('setup_slack_ns')),
    ('tullow_exc', '0.1.3', 'hold', recorded, ('tullow_exc', 'hold_slack_ns'), top_signoff.get('hold_slack_ns')),
    ('tullow_channel', '0.1.4', 'setup', recorded_kit, ('tullow_channel', 'setup_slack_ns'), channel_kit[0]),
    ('tullow_channel', '0.1.4', 'hold', recorded_kit, ('tullow_channel', 'hold_slack_ns'), channel_kit[1]),
    ('tullow_exc', '0.1.4', 'setup', recorded_kit, ('flat', 'setup_slack_ns'), flat[0]),
    ('tullow_exc', '0.1.4', 'hold', recorded_kit, ('flat', 'hold_slack_ns'), flat[1]),
]
for level, revision, kind, rows, key, now in checks:
    name = '%s %s at Liberty %s' % (level, kind, revision)
    if key not in rows:
        fail('%s: no recorded row %s' % (name, ','.join(key)))
        continue
    if now is None:
        fail('%s: no figure from this run' % name)
        continue
    before = rows[key]
    bar = before - BAR_PS / 1000.0
    line = '%s: %+.3f ns, release 1.2 %+.3f ns, bar %+.3f ns (%+.0f ps)' % (name, now, before, bar, (now - before) * 1000)
    if now < bar - 1e-9:
        fail(line)
    else:
        print('PASS timing-bars: ' + line)

print('timing-bars: %d failures' % len(failures))
sys.exit(1 if failures else 0)
