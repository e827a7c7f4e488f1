#!/usr/bin/env python3
"""Macro pins of a flat netlist"""
import argparse
import re
import sys
from collections import Counter

NAME = r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?'


def fail(message):
    print(f"macro pins: FAIL, {message}")
    sys.exit(1)


def instances(text, macro, suffix):
    """Each instance of macro whose name ends in suffix, as (name, start, end) of its connection list."""
    found = []
    for match in re.finditer(rf'\b{re.escape(macro)}\s+({NAME})\s*\((.*?)\);', text, re.S):
        name = match.group(1).lstrip('\\')
        if name.endswith(suffix):
            found.append((name, match.start(2), match.end(2)))
    return found


def pin_nets(body, pin):
    """The nets of one pin's concatenation, bit 0 first, and the span of the concatenation in body."""
    match = re.search(rf'\.{re.escape(pin)}\s*\(\s*\{{(.*?)\}}\s*\)', body, re.S)
    if not match:
        return None, None
    nets = [net.strip() for net in match.group(1).split(',')]
    for net in nets:
        if not re.fullmatch(rf"(?:{NAME})|1'b[01]", net):
            fail(f"pin {pin}: '{net}' is not one net")
    return nets[::-1], match.span(1)


def main():
    # Read the options
    # loads passes when bits LO to HI of an output pin have no load in each instance; tie writes a copy of the
    # netlist with one input bit tied to 0. Either fails unless exactly --count instances match.
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['loads', 'tie'])
    parser.add_argument('netlist')
    parser.add_argument('out', nargs='?')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--instance', required=True)
    parser.add_argument('--pin', required=True)
    parser.add_argument('--bits')
    parser.add_argument('--bit', type=int)
    parser.add_argument('--count', type=int, required=True)
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()
    found = instances(text, args.macro, args.instance)
    if len(found) != args.count:
        fail(f"{len(found)} instances of {args.macro} end in {args.instance}, not {args.count}")

    if args.action == 'loads':
        if not args.bits or not re.fullmatch(r'\d+-\d+', args.bits):
            fail("loads takes --bits LO-HI")
        low, high = (int(bit) for bit in args.bits.split('-'))
        # Count every name outside the declarations, so that a net with no load appears once, at its driver
        statements = re.sub(r'\b(?:wire|reg)\b[^;]*;', ' ', text)
        counts = Counter(re.findall(NAME, statements))
        loaded_total = 0
        for name, start, end in found:
            nets, _ = pin_nets(text[start:end], args.pin)
            if nets is None:
                fail(f"{name}: pin {args.pin} is not connected by a concatenation")
            if high >= len(nets):
                fail(f"{name}: pin {args.pin} has {len(nets)} bits, not {high + 1}")
            loaded = [bit for bit in range(low, high + 1) if counts[nets[bit]] != 1]
            loaded_total += len(loaded)
            print(f"macro pins: {name} {args.pin}[{high}:{low}]: "
                  f"{'no load' if not loaded else 'loads on bits ' + ' '.join(map(str, loaded))}")
        if loaded_total:
            fail(f"{loaded_total} bits of {args.pin}[{high}:{low}] have a load")
        print(f"macro pins: PASS, {args.pin}[{high}:{low}] has no load in {len(found)} instances of {args.macro}")
        return

    if args.bit is None or not args.out:
        fail("tie takes OUT and --bit B")
    pieces = []
    last = 0
    for name, start, end in found:
        body = text[start:end]
        nets, span = pin_nets(body, args.pin)
        if nets is None:
            fail(f"{name}: pin {args.pin} is not connected by a concatenation")
        if args.bit >= len(nets):
            fail(f"{name}: pin {args.pin} has {len(nets)} bits, not {args.bit + 1}")
        nets[args.bit] = "1'b0"
        pieces.append(text[last:start + span[0]])
        pieces.append(' ' + ', '.join(nets[::-1]) + ' ')
        last = start + span[1]
    pieces.append(text[last:])
    with open(args.out, 'w') as channel:
        channel.write(''.join(pieces))
    print(f"macro pins: {args.pin}[{args.bit}] tied to 0 in {len(found)} instances of {args.macro}, "
          f"written to {args.out}")


if __name__ == '__main__':
    main()
