#!/usr/bin/env python3
"""Static IR drop of each rail against its split between the levels, from the reports of two sign-off runs."""
import argparse
import json
import re
import sys
from pathlib import Path

BUDGETS = {'partition': 1.0, 'top': 2.0}
TOTAL_BUDGET = 3.0
FIGURE = re.compile(r'\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%')


def read_drops(folder):
    """Worst drop in percent of each rail, or the reason why there is none."""
    report_path = folder / 'report.json'
    if not report_path.is_file():
        return None, {}, f'no sign-off run: {report_path} not found'
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return None, {}, f'{report_path} unreadable: {error}'
    name = report.get('name') if isinstance(report, dict) else None
    checks = report.get('checks') if isinstance(report, dict) else None
    if not isinstance(checks, dict) or 'ir' not in checks:
        return name, {}, f'{report_path} has no ir check (a partial run?)'

    drops = {}
    problems = []
    for item in checks['ir'].get('items') or []:
        item_name = str(item.get('name', ''))
        if not item_name.startswith('drop/'):
            continue
        rail = item_name.split('/', 1)[1]
        match = FIGURE.match(str(item.get('text', '')))
        if match is None:
            problems.append(f'{item_name} unparsable: "{item.get("text")}"')
            continue
        drops[rail] = float(match.group(1))
    if not drops and not problems:
        problems.append(f'{report_path}: the ir check gives no drop/NET item (status {checks["ir"].get("status")})')
    return name, drops, '; '.join(problems)


def main():
    parser = argparse.ArgumentParser(description='static IR drop split between a partition and the top')
    parser.add_argument('--partition', type=Path, required=True, help='sign-off output folder of the partition')
    parser.add_argument('--top', type=Path, required=True, help='sign-off output folder of the top')
    args = parser.parse_args()

    levels = {'partition': args.partition, 'top': args.top}
    drops = {}
    names = {}
    failures = []
    for level, folder in levels.items():
        names[level], drops[level], problem = read_drops(folder)
        print(f'{level:10s} {folder} ({names[level] or "unknown design"})')
        if problem:
            failures.append(f'{level}: {problem}')
    if names['partition'] is not None and names['partition'] == names['top']:
        failures.append(f'both runs are of {names["top"]}')

    rails = sorted(set(drops['partition']) | set(drops['top']))
    print()
    print(f'{"rail":8s} {"partition %":>12s} {"top %":>8s} {"sum %":>8s}  result')
    for rail in rails:
        figures = [drops[level].get(rail) for level in levels]
        misses = []
        for level, figure in zip(levels, figures):
            if figure is None:
                misses.append(f'{level} missing')
            elif figure > BUDGETS[level]:
                misses.append(f'{level} over {BUDGETS[level]}%')
        total = None if None in figures else sum(figures)
        if total is not None and total > TOTAL_BUDGET:
            misses.append(f'sum over {TOTAL_BUDGET}%')
        cells = [f'{figure:.3f}' if figure is not None else '-' for figure in figures + [total]]
        print(f'{rail:8s} {cells[0]:>12s} {cells[1]:>8s} {cells[2]:>8s}  {", ".join(misses) or "ok"}')
        failures += [f'{rail}: {miss}' for miss in misses]
    if not rails:
        print('(no rail)')

    print()
    for failure in failures:
        print(f'miss: {failure}')
    limits = f'{BUDGETS["partition"]}% partition, {BUDGETS["top"]}% top, {TOTAL_BUDGET}% together'
    if failures or not rails:
        print(f'IR SPLIT FAIL ({limits})')
        return 1
    print(f'IR SPLIT PASS ({limits})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
