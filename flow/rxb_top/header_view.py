"""Write the header bank's abstract with its M4 supply rails and M4 blockage
pulled back from the pin edge.

The stock abstract starts both 24 nm and 76 nm past the signal pins, so every
route into a pin beside a rail breaks the M4 spacing and end-of-line rules
(about 270 router violations at each header bank). The copy starts them
0.24 um in, which leaves the pins as they are.

usage: python header_view.py STOCK.lef OUT.lef
"""

import re
import sys

PULL_BACK = "0.240"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    stock, output = sys.argv[1:]
    text = open(stock).read()

    supply = 0

    def rails(match):
        nonlocal supply
        block = match.group(0)
        block, count = re.subn(r"RECT 0\.048 ", f"RECT {PULL_BACK} ", block)
        supply += count
        return block

    text = re.sub(r"PIN (VDD|VSS)\b.*?END \1\b", rails, text, flags=re.S)
    text, blockages = re.subn(r"(OBS.*?LAYER M4 ;\s*RECT )0\.1 ", rf"\g<1>{PULL_BACK} ", text, flags=re.S)
    if supply != 88 or blockages != 1:
        sys.exit(f"header_view: {supply} rails and {blockages} M4 blockages changed, expected 88 and 1")
    open(output, "w").write(text)
    print(f"header_view: {supply} rails and the M4 blockage start {PULL_BACK} um in")


main()
