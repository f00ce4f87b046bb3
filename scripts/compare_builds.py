#!/usr/bin/env python3
"""Compare two build folders stage by stage: database, DEF, netlist, SPEF, GDS."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records whose payload is a date: BGNLIB and BGNSTR
DATE_RECORDS = {0x0102, 0x0502}


def text_digest(path, skip_prefix):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for line in stream:
            if skip_prefix and line.startswith(skip_prefix):
                continue
            digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    # The stream writer stamps each library and structure with the time it
    # was written, so those twelve words are left out of the hash.
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: truncated record at byte {offset}')
        length, kind = struct.unpack_from('>HH', data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {offset}')
        if kind in DATE_RECORDS:
            digest.update(data[offset:offset + 4])
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return digest.hexdigest()


def first_difference(path_a, path_b, skip_prefix):
    with open(path_a, 'rb') as stream_a, open(path_b, 'rb') as stream_b:
        lines_a = (line for line in stream_a if not (skip_prefix and line.startswith(skip_prefix)))
        lines_b = (line for line in stream_b if not (skip_prefix and line.startswith(skip_prefix)))
        for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
            if line_a != line_b:
                return number, line_a.decode(errors='replace').strip(), line_b.decode(errors='replace').strip()
    return None


def digest(path):
    name = path.name
    if name.endswith('.gds'):
        return gds_digest(path)
    if name.endswith('.spef'):
        return text_digest(path, b'*DATE')
    if name.endswith('.odb'):
        return hashlib.sha256(path.read_bytes()).hexdigest()
    return text_digest(path, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first', nargs='?')
    parser.add_argument('second', nargs='?')
    parser.add_argument('--design', default='angora_pcs')
    parser.add_argument('--stages', help='stage folders in flow order')
    parser.add_argument('--final', help='stage that holds the GDS')
    parser.add_argument('--digest', help='print the digest of one file, without its dates, and stop')
    args = parser.parse_args()

    if args.digest:
        print(digest(Path(args.digest)))
        return 0
    if not (args.first and args.second and args.stages and args.final):
        parser.error('give two build folders, --stages and --final')

    first, second = Path(args.first), Path(args.second)
    files = []
    for stage in args.stages.split():
        for suffix in ('odb', 'def', 'v'):
            files.append(f'{stage}/{args.design}.{suffix}')
        for corner in ('SS', 'FF'):
            if (first / stage / 'parasitics').is_dir() or (second / stage / 'parasitics').is_dir():
                files.append(f'{stage}/parasitics/{corner}.spef')
    files.append(f'{args.final}/{args.design}.gds')

    compared = differing = missing = 0
    first_stage = None
    for stage in args.stages.split():
        if not any((first / relative).is_file() or (second / relative).is_file()
                   for relative in files if relative.startswith(stage + '/')):
            print(f'missing {stage}: no stage files in either build')
            missing += 1
    for relative in files:
        path_a, path_b = first / relative, second / relative
        stage = relative.split('/')[0]
        if not path_a.is_file() or not path_b.is_file():
            absent = [str(path) for path in (path_a, path_b) if not path.is_file()]
            # A stage may write no database, DEF or netlist, but then in neither
            # build.
            if len(absent) == 2 and not relative.endswith('.gds'):
                continue
            print(f'missing {relative}: {", ".join(absent)}')
            missing += 1
            continue
        compared += 1
        try:
            same = digest(path_a) == digest(path_b)
        except ValueError as error:
            print(f'unreadable {relative}: {error}')
            missing += 1
            continue
        if same:
            print(f'same    {relative}')
            continue
        differing += 1
        first_stage = first_stage or stage
        line = ''
        if relative.endswith(('.def', '.v', '.spef')):
            where = first_difference(path_a, path_b, b'*DATE' if relative.endswith('.spef') else None)
            if where:
                line = f' (line {where[0]}: "{where[1][:100]}" against "{where[2][:100]}")'
        print(f'differs {relative}{line}')

    print(f'compare_builds: {compared} files compared, {differing} differ, {missing} missing or unreadable'
          + (f', first difference at stage {first_stage}' if first_stage else ''))
    if differing or missing or compared == 0:
        print('FAIL compare_builds')
        return 1
    print('PASS compare_builds')
    return 0


if __name__ == '__main__':
    sys.exit(main())
