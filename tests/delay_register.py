#!/usr/bin/env python3
"""Copy of an IHP netlist in which one register's output reaches its loads one clock cycle late.

    tests/delay_register.py NETLIST REGISTER OUT_FILE

REGISTER is the flip-flop instance as Yosys names it, without the leading backslash
(for example "g_lane[1].fma.e6_significand[10]_reg"). Its Q net is moved to a new wire,
and a flip-flop of the same cell, clock and reset takes it to the old net.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    netlist, register, out = sys.argv[1:]
    text = open(netlist).read()
    header = re.compile(r"^  (\w+) \\?%s\s+\(\n" % re.escape(register), re.M)
    match = header.search(text)
    if not match:
        print("delay_register: FAIL (no instance %s in %s)" % (register, netlist))
        return 1
    cell = match.group(1)
    end = text.index(");\n", match.end())
    body = text[match.end():end]
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)", body))
    if not {"CLK", "D", "Q"} <= set(pins):
        print("delay_register: FAIL (%s is a %s, not a flip-flop with CLK, D and Q)" % (register, cell))
        return 1
    early = "register_delay_early"
    body = body.replace(".Q(%s)" % pins["Q"], ".Q(%s)" % early)
    extra_pins = ",\n".join("    .%s(%s)" % (pin, early if pin == "D" else net) for pin, net in pins.items())
    extra = "  %s register_delay_extra (\n%s\n  );\n" % (cell, extra_pins)
    module_end = text.index("endmodule", end)
    text = text[:match.end()] + body + text[end:module_end] + extra + text[module_end:]
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + "  wire %s;\n" % early + text[first_wire:]
    with open(out, "w") as handle:
        handle.write(text)
    print("delay_register: %s (%s) delayed by one cycle on %s, in %s" % (register, cell, pins["CLK"].strip(), out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
