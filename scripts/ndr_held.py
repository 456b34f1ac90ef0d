#!/usr/bin/env python3
"""How much of each net's wire on the given layers keeps its non-default rule, read from a DEF.

    ndr_held.py FINAL.def RULE LAYER [LAYER ...]

A DEF gives a net's rule by '+ NONDEFAULTRULE RULE', and marks each piece of its wiring that does not
keep the rule (the default width, or a neighbour nearer than the rule's spacing) with TAPER (or
TAPERRULE). For every net of RULE this prints the wire length on the layers under the rule and tapered,
and says whether the rule was held: at least HELD_SHARE of that length under the rule. Exit 1 if the DEF defines no such rule or a routed net of the rule
could not be read, or if the rule was not held on every net; 0 otherwise, also when no net has the rule.
"""
import re
import sys

HELD_SHARE = 0.95


def tokens_of_nets(text):
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        raise SystemExit('ndr_held: the DEF has no NETS section')
    return text[start:end].split(';')


def wire_lengths(statement, layers, units):
    """Lengths in um on LAYERS of (rule width, tapered) in one net statement."""
    ruled = tapered = 0.0
    routed = False
    for piece in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s', statement)[1:]:
        routed = True
        words = piece.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = words[0]
        taper = len(words) > 1 and words[1] in ('TAPER', 'TAPERRULE')
        points = []
        i = 1
        while i < len(words):
            if words[i] == '(':
                close = words.index(')', i)
                coords = words[i + 1:close]
                if len(coords) < 2:
                    raise ValueError(f'short point {coords}')
                x, y = coords[0], coords[1]
                last = points[-1] if points else (None, None)
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                points.append((x, y))
                i = close + 1
            elif words[i] in ('RECT', 'VIRTUAL'):
                break
            elif words[i] == '+':
                break
            else:
                i += 1
        if layer not in layers:
            continue
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
        if taper:
            tapered += length
        else:
            ruled += length
    return ruled, tapered, routed


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    path, rule, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()
    units_match = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    if not units_match:
        raise SystemExit('ndr_held: no UNITS DISTANCE MICRONS in the DEF')
    units = int(units_match.group(1))
    rules = re.search(r'\nNONDEFAULTRULES.*?\nEND NONDEFAULTRULES', text, re.S)
    definition = re.search(r'-\s+' + re.escape(rule) + r'\b(.*?);', rules.group(0), re.S) if rules else None
    if not definition:
        print(f'ndr_held: the DEF defines no rule {rule}')
        return 1
    print(f'# Rule {rule} as the DEF defines it:')
    for line in definition.group(1).split('+'):
        if line.strip():
            print('#   ' + ' '.join(line.split()))
    print(f'# Wire on {" ".join(sorted(layers))} of each net of the rule, in um: under the rule, tapered')
    nets = held = 0
    failed = []
    for statement in tokens_of_nets(text):
        if not re.search(r'\+\s*NONDEFAULTRULE\s+' + re.escape(rule) + r'\b', statement):
            continue
        name = statement.split()[1] if statement.split()[0] == '-' else statement.split()[0]
        try:
            ruled, tapered, routed = wire_lengths(statement, layers, units)
        except ValueError as error:
            failed.append(name)
            print(f'{name} unreadable: {error}')
            continue
        nets += 1
        total = ruled + tapered
        ok = routed and total > 0 and ruled / total >= HELD_SHARE
        held += ok
        print(f'{name} {ruled:.1f} {tapered:.1f} {"held" if ok else "NOT HELD"}')
    print(f'rule {rule} held on {held} of {nets} nets (at least {HELD_SHARE:.0%} of the wire under it)')
    return 1 if failed or held < nets else 0


if __name__ == '__main__':
    sys.exit(main())
