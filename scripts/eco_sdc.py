#!/usr/bin/env python3
"""Constraints for a two-corner repair session from sign-off's effective constraints of one mode.

Sign-off picks the reference pin of the port delays at each corner on its own. One session holds both
corners, so the slow corner's file is kept whole but for its -min port delays, and the fast corner's
-min port delays take their place: setup is then judged as sign-off judges it at the slow corner, and
hold as at the fast one. The result goes to standard output.
"""
import re
import sys


def port_delay(line, bound):
    return re.match(r"set_(input|output)_delay ", line) and f" -{bound} " in line


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_sdc.py SLOW_EFFECTIVE.sdc FAST_EFFECTIVE.sdc")
    slow = open(sys.argv[1]).read().splitlines()
    fast = open(sys.argv[2]).read().splitlines()
    kept = [line for line in slow if not port_delay(line, "min")]
    taken = [line for line in fast if port_delay(line, "min")]
    dropped = len(slow) - len(kept)
    if not taken or dropped != len(taken):
        sys.exit(f"the files disagree: {dropped} -min port delays at the slow corner, {len(taken)} at the fast one")
    print("\n".join(kept + taken))


if __name__ == "__main__":
    main()
