#!/usr/bin/env python3
"""Chain order of the ECO layout: release 1.3's order with the new registers behind a given flop."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="chain order of release 1.3")
    parser.add_argument("--after", required=True, help="the flop that the new registers follow")
    parser.add_argument("--insert", action="append", required=True, help="new register, in chain order")
    parser.add_argument("--master", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--spread", type=int, default=8, help="most flops between the longest and shortest chain")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    headers, chains = {}, {}
    with open(args.base) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                headers[int(fields[1])] = fields[2:4]
                chains[int(fields[1])] = []
            else:
                chains[int(fields[0])].append(fields[2:])
    found = [(index, position) for index, flops in chains.items() for position, flop in enumerate(flops)
             if flop[0] == args.after]
    if len(found) != 1:
        print(f"FAIL chain order: {args.after} is in {len(found)} places of {args.base}")
        return 1
    index, position = found[0]
    flops = chains[index]
    neighbours = [flops[position]] + ([flops[position + 1]] if position + 1 < len(flops) else [])
    if any(flop[2] != args.clock for flop in neighbours):
        print(f"FAIL chain order: the neighbours of the new registers in chain {index} are not all on {args.clock}")
        return 1
    chains[index] = flops[:position + 1] + [[name, args.master, args.clock] for name in args.insert] \
        + flops[position + 1:]
    # the lockup latches (DLL) are not counted as flops
    lengths = {chain: sum(not flop[1].startswith("DLL") for flop in flops) for chain, flops in chains.items()}
    spread = max(lengths.values()) - min(lengths.values())
    if spread > args.spread:
        print(f"FAIL chain order: chains of {min(lengths.values())} to {max(lengths.values())} flops, "
              f"more than {args.spread} apart")
        return 1
    with open(args.output, "w") as stream:
        for chain in sorted(chains):
            stream.write(f"chain {chain} {headers[chain][0]} {headers[chain][1]} {lengths[chain]}\n")
            for number, flop in enumerate(chains[chain]):
                stream.write(f"{chain} {number} {' '.join(flop)}\n")
    print(f"chain order: {len(args.insert)} registers in chain {index} behind {args.after}; "
          f"chains of {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
