#!/usr/bin/env python3
"""A copy of a DEF that keeps only the listed nets' wiring, for a picture of an ECO."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    text = open(args.def_file).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("eco_nets_def: the DEF has no NETS section")
    kept = []
    for entry in re.findall(r"^\s*- .*?;\s*$", nets.group(1), re.M | re.S):
        name = entry.split()[1].replace("\\", "")
        if name in wanted:
            kept.append(entry.rstrip())
    if len(kept) != len(wanted):
        sys.exit(f"eco_nets_def: {len(wanted) - len(kept)} of {len(wanted)} nets are not in the DEF")
    body = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS"
    text = text[:nets.start()] + body + text[nets.end():]
    text = re.sub(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", "", text, flags=re.M | re.S)
    with open(args.out, "w") as output:
        output.write(text)
    print(f"eco_nets_def: {len(kept)} nets kept")


if __name__ == "__main__":
    main()
