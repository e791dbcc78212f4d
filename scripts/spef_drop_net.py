#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_drop_net.py
# Copy of a SPEF without one net's parasitics
# ----------------------------------------------------------------------------
"""Usage: spef_drop_net.py IN.spef OUT.spef NET

Writes IN.spef to OUT.spef without the *D_NET section of NET, so that a
check which must find every driver's parasitics can be seen to fail.
Exits 1 when NET has no such section.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    source, target, net = sys.argv[1:]
    text = open(source).read()

    # The net is named directly or through the name map
    names = {net}
    mapped = re.search(r'^(\*\d+) ' + re.escape(net) + r'$', text, re.M)
    if mapped:
        names.add(mapped.group(1))

    dropped = 0
    out = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if line.startswith('*D_NET '):
            skipping = line.split()[1] in names
            dropped += skipping
        if not skipping:
            out.append(line)
        if skipping and line.startswith('*END'):
            skipping = False
    if not dropped:
        print(f'{net}: no parasitics section in {source}')
        return 1
    open(target, 'w').write(''.join(out))
    print(f'{net}: section dropped, {target} written')
    return 0


if __name__ == '__main__':
    sys.exit(main())
