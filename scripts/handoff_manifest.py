#!/usr/bin/env python3
"""Hand-off of both levels: every file checked, then copied with its checksum into a manifest."""
import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')


def shown(path, root):
    try:
        return str(Path(path).resolve().relative_to(root))
    except ValueError:
        return str(path)


def git(root, *arguments):
    result = subprocess.run(['git', '-C', str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'git {" ".join(arguments)}: {result.stderr.strip()}')
    return result.stdout


def parse_entry(text):
    fields = text.split('=')
    if len(fields) != 4 or not all(fields[:3]):
        raise ValueError(f'entry not SOURCE=NAME=PRODUCER=REFERENCES: {text}')
    source, name, producer, references = fields
    if name.startswith('/') or '..' in Path(name).parts:
        raise ValueError(f'name must lie inside the hand-off folder: {name}')
    return {'source': Path(source), 'name': name, 'producer': producer,
            'references': [Path(reference) for reference in references.split(',') if reference]}


def check_entry(entry, root):
    problems = []
    source = entry['source']
    if not source.is_file():
        return [f'missing: {shown(source, root)}']
    if source.stat().st_size == 0:
        problems.append(f'empty: {shown(source, root)}')
    for reference in entry['references']:
        if not reference.is_file():
            problems.append(f'missing reference: {shown(reference, root)}, needed to date {shown(source, root)}')
        elif source.stat().st_mtime < reference.stat().st_mtime:
            problems.append(f'stale: {shown(source, root)} ({stamp(source.stat().st_mtime)}) is older than '
                            f'{shown(reference, root)} ({stamp(reference.stat().st_mtime)})')
    return problems


# A relative path in an SDC's source line is read from the level's folder, as from the project's root in the flow.
def sourced_files(entries, root):
    names = {entry['name'] for entry in entries}
    external = {}
    problems = []
    for entry in entries:
        if not entry['name'].endswith('.sdc') or not entry['source'].is_file():
            continue
        level = entry['name'].split('/')[0]
        for number, line in enumerate(entry['source'].read_text().splitlines(), 1):
            match = re.match(r'\s*source\s+(.*?)\s*(;.*)?$', line)
            if not match:
                continue
            target = match.group(1)
            if re.search(r'[$\[\]{}"\s]', target):
                problems.append(f'unresolved source line {shown(entry["source"], root)}:{number}: {line.strip()}')
            elif target.startswith('/'):
                if Path(target).is_file() and Path(target).stat().st_size > 0:
                    external.setdefault(target, []).append(entry['name'])
                else:
                    problems.append(f'missing or empty: {target}, sourced by {shown(entry["source"], root)}')
            elif f'{level}/{target}' not in names:
                problems.append(f'not handed off: {level}/{target}, sourced by {shown(entry["source"], root)}')
    return external, problems


def producer_text(producer, source, root, changed):
    if producer == 'repository':
        return 'repository, changed since the commit' if shown(source, root) in changed else 'repository'
    target, _, script = producer.partition(':')
    return f'make {target}' + (f' ({script})' if script else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--root', required=True, type=Path)
    parser.add_argument('--run', default='')
    parser.add_argument('--database', action='append', default=[], metavar='LEVEL=ODB')
    # PRODUCER is a make target, optionally with ':' and its stage script, or 'repository'. REFERENCES are the
    # files, comma-separated, that the source must not be older than.
    parser.add_argument('entries', nargs='+', metavar='SOURCE=NAME=PRODUCER=REFERENCES')
    arguments = parser.parse_args()
    root = arguments.root.resolve()

    # A failed hand-off must not leave an older one in place that looks current.
    partial = arguments.out.with_name(arguments.out.name + '.partial')
    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.rmtree(partial, ignore_errors=True)

    problems = []
    entries = []
    for text in arguments.entries:
        try:
            entries.append(parse_entry(text))
        except ValueError as error:
            problems.append(str(error))
    names = [entry['name'] for entry in entries]
    problems += [f'name given twice: {name}' for name in sorted(set(names)) if names.count(name) > 1]

    databases = []
    for text in arguments.database:
        level, _, path = text.partition('=')
        if not level or not Path(path).is_file():
            problems.append(f'missing database: {text}')
        else:
            databases.append((level, Path(path)))

    for entry in entries:
        problems += check_entry(entry, root)
    external, source_problems = sourced_files(entries, root)
    problems += source_problems

    try:
        commit = git(root, 'rev-parse', '--short', 'HEAD').strip()
        changes = git(root, 'status', '--porcelain', '--untracked-files=no').splitlines()
        changed = {line[3:] for line in changes}
    except (RuntimeError, OSError) as error:
        problems.append(f'no commit: {error}')

    if problems:
        for problem in problems:
            print(f'handoff: {problem}', file=sys.stderr)
        print(f'handoff: FAIL, {len(problems)} problem{"s" if len(problems) > 1 else ""}, nothing written', file=sys.stderr)
        return 1

    rows = []
    for entry in entries:
        target = partial / entry['name']
        target.parent.mkdir(parents=True, exist_ok=True)
        before = sha256(entry['source'])
        shutil.copy2(entry['source'], target)
        digest = sha256(target)
        if digest != before:
            print(f'handoff: {shown(entry["source"], root)} changed while it was copied', file=sys.stderr)
            shutil.rmtree(partial)
            return 1
        rows.append((digest, target.stat().st_size, entry['name'],
                     producer_text(entry['producer'], entry['source'], root, changed)))

    newest = max((path.stat().st_mtime for _, path in databases), default=0)
    run = arguments.run or f'{commit}_{datetime.datetime.fromtimestamp(newest, datetime.timezone.utc):%Y%m%dT%H%M}'
    state = 'clean' if not changes else f'dirty, {len(changes)} tracked files differ from the commit'
    lines = [
        'ASE hand-off',
        f'run       {run}',
        f'commit    {commit} ({state})',
    ]
    lines += [f'          {line}' for line in changes]
    lines.append(f'written   {stamp(datetime.datetime.now().timestamp())}')
    lines.append('')
    lines.append('routed databases')
    for level, path in databases:
        lines.append(f'{sha256(path)}  {path.stat().st_size:>12}  {level}  {shown(path, root)}, '
                     f'{stamp(path.stat().st_mtime)}')
    lines.append('')
    lines.append('files')
    width = max(len(row[2]) for row in rows)
    for digest, size, name, producer in rows:
        lines.append(f'{digest}  {size:>12}  {name:<{width}}  {producer}')
    if external:
        lines.append('')
        lines.append('sourced by the SDC from the installation, not copied')
        for path, sdcs in sorted(external.items()):
            lines.append(f'{sha256(path)}  {Path(path).stat().st_size:>12}  {path}  sourced by {", ".join(sdcs)}')

    (partial / 'MANIFEST.txt').write_text('\n'.join(lines) + '\n')
    os.replace(partial, arguments.out)
    print(f'handoff: {len(rows)} files in {arguments.out}, run {run}, commit {commit} ({state})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
