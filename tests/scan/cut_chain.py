#!/usr/bin/env python3
# ============================================================================
# cut_chain.py: broken copy of a stitched netlist
# ============================================================================
"""Usage: cut_chain.py NETLIST REPORT OUT EXPECTED TIED_CHAIN SHORT_CHAIN

Writes OUT, a copy of NETLIST with two chains broken at their last flop (as
named by the stitch REPORT): the scan input of TIED_CHAIN's last flop is
tied low, and that of SHORT_CHAIN's last flop is taken from the output of
the chain's first flop, which leaves a chain of two flops. EXPECTED receives
the messages that the flush must print. Exits 2 when a flop or pin is not
found.
"""

import re
import sys

LINE = re.compile(r"^chain (\d+): (\d+) flops, (\S+) \.\. (\S+)$")


class Unusable(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line.strip())
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


def instance_span(text, name):
    """Start and end of the instance text of flop NAME, as the report writes it."""
    plain = name.replace("\\", "")
    pattern = r"^\s*SDFH\w+\s+\\?" + re.escape(plain) + r"\s*\("
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Unusable(f"no scan flop {plain} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        raise Unusable(f"instance {plain} has no end")
    return match.start(), end


def pin_span(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        raise Unusable(f"no pin {pin} at {text[span[0]:span[1]].split('(')[0].strip()}")
    return match.start(1), match.end(1)


def main(argv):
    if len(argv) != 7:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    netlist, report, out, expected = argv[1:5]
    tied, short = int(argv[5]), int(argv[6])
    try:
        chains = read_chains(report)
        if tied not in chains or short not in chains or tied == short:
            raise Unusable(f"chains {tied} and {short} are not two chains of {report}")
        with open(netlist) as source:
            text = source.read()

        # Edits from the end of the file, so that earlier offsets hold
        first_short = instance_span(text, chains[short][1])
        output = text[slice(*pin_span(text, first_short, "QN"))].strip()
        edits = [
            (pin_span(text, instance_span(text, chains[tied][2]), "SI"), "1'b0"),
            (pin_span(text, instance_span(text, chains[short][2]), "SI"), output),
        ]
        for (start, end), net in sorted(edits, reverse=True):
            text = text[:start] + net + (" " if net.startswith("\\") else "") + text[end:]
    except (OSError, Unusable) as error:
        print(f"cut chain: {error}", file=sys.stderr)
        return 2

    with open(out, "w") as broken:
        broken.write(text)
    with open(expected, "w") as messages:
        messages.write(f"scan: chain {tied} broken: scan_out repeats scan_in at no delay\n")
        messages.write(f"scan: chain {short} broken: measured delay 2 differs from the length {chains[short][0]}\n")
        messages.write(f"scan: {len(chains) - 2} passed, 2 failed\n")
    print(f"cut chain: chain {tied} tied low at {chains[tied][2]}")
    print(f"cut chain: chain {short} shortened to {chains[short][1]} .. {chains[short][2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
