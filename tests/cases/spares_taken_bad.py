#!/usr/bin/env python3
"""Writes a copy of a placed slice DEF in which a metal-only change took two cells of the first spare group, and a
taken list that records only one of them beside a cell that is still a spare: the NAND2's A moves to a signal net of
the slice and its Y drives the INV, whose A leaves the tie."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    groups = sorted(set(re.findall(r"^\s*- spare_(\d+)_tie0 ", text, re.M)))
    if not groups:
        raise SystemExit("spares_taken_bad: the layout has no spare group")
    group = groups[0]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = text[start:end]

    # a signal net of the logic with a driver and a load
    signal = None
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        name, body = match.groups()
        if name.startswith("spare_") or "USE CLOCK" in body or len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body)) < 2:
            continue
        signal = name
        break
    if signal is None:
        raise SystemExit("spares_taken_bad: the layout has no signal net to tap")

    low = f"spare_{group}_low0"
    nets = nets.replace(f"( spare_{group}_nand0 A )", "", 1)
    nets = nets.replace(f"( spare_{group}_inv0 A )", "", 1)
    nets = re.sub(rf"^(\s*- {re.escape(signal)} )", rf"\1( spare_{group}_nand0 A ) ", nets, count=1, flags=re.M)
    nets += f"\n    - eco_bad_term ( spare_{group}_nand0 Y ) ( spare_{group}_inv0 A ) + USE SIGNAL ;"
    nets = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", nets.lstrip("\n"), count=1, flags=re.M)
    if f"( spare_{group}_nand0 A )" not in nets or low not in nets:
        raise SystemExit("spares_taken_bad: the first group's tie net is not as the spare stage writes it")
    open(args.out, "w").write(text[:start] + "\n" + nets + text[end:])

    with open(args.taken, "w") as handle:
        handle.write(f"spare_{group}_nand0 bad nand0 NAND2x1_ASAP7_75t_R\n")
        handle.write(f"spare_{group}_nor0 bad nor0 NOR2x1_ASAP7_75t_R\n")
    print(f"spares_taken_bad: spare_{group}_nand0/A on {signal}, its Y into spare_{group}_inv0/A, which the list leaves "
          f"out; spare_{group}_nor0 listed but untouched")


if __name__ == "__main__":
    main()
