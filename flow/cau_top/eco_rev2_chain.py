#!/usr/bin/env python3
# Chain file of the top after a flop is inserted into one chain

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the chain file of the layout before the ECO")
    parser.add_argument("--after", required=True, help="the flop that the new one follows")
    parser.add_argument("--insert", required=True, help="the new flop")
    parser.add_argument("--cell", required=True, help="the new flop's master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        header = handle.readline()
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if header.split() != ["chain", "order", "instance", "cell", "inverted"]:
        sys.exit(f"eco_rev2_chain: FAIL: {args.chains} is not a chain file")
    hits = [index for index, row in enumerate(rows) if row[2].replace("\\", "") == args.after]
    if len(hits) != 1:
        sys.exit(f"eco_rev2_chain: FAIL: {args.after} is on {len(hits)} rows of {args.chains}")
    position = hits[0]
    chain = rows[position][0]

    # The new flop inverts as every chain flop does, so it takes the next
    # flop's polarity and every later flop of its chain flips.
    following = [index for index in range(position + 1, len(rows)) if rows[index][0] == chain]
    if not following:
        sys.exit(f"eco_rev2_chain: FAIL: {args.after} ends chain {chain}")
    new_row = [chain, "0", args.insert, args.cell, rows[following[0]][4]]
    for index in following:
        rows[index][4] = "1" if rows[index][4] == "0" else "0"
    rows.insert(position + 1, new_row)
    order = {}
    for row in rows:
        row[1] = str(order.get(row[0], 0))
        order[row[0]] = order.get(row[0], 0) + 1
    with open(args.out, "w") as handle:
        handle.write(header)
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco_rev2_chain: {args.insert} inserted in chain {chain} after {args.after}, "
          f"{len(following)} later flops flipped, chain {chain} now {order[chain]} flops")


if __name__ == "__main__":
    main()
