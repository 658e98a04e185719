#!/usr/bin/env python3
"""Broken copies of a good chain file"""

import sys

SHARED = {("rise", "fall"), ("rise", "low")}


def read(path):
    return open(path).read().split("\n")


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))


def blocks(lines):
    """Line numbers of each chain record and of its cell records."""
    chains = []
    for number, line in enumerate(lines):
        fields = line.split(" ")
        if fields[0] == "chain":
            chains.append((number, []))
        elif fields[0] == "cell":
            chains[-1][1].append(number)
    return chains


def renumber(lines, header, cells):
    """Slots, length and cell count of one chain from its edges, as the format defines them."""
    slot = 0
    previous = None
    for number in cells:
        fields = lines[number].split(" ")
        slot = slot if previous is not None and (previous, fields[2]) in SHARED else slot + 1
        previous = fields[2]
        fields[1] = str(slot)
        lines[number] = " ".join(fields)
    fields = lines[header].split(" ")
    fields[3] = str(slot)
    fields[5] = str(len(cells))
    lines[header] = " ".join(fields)


def rising_after_rising(lines, cells):
    for position in range(len(cells) // 3, len(cells) - 1):
        before, here = (lines[cells[position + offset]].split(" ") for offset in (-1, 0))
        if before[2] == here[2] == "rise" and here[4] == "flop":
            return position
    sys.exit("no rising flop after a rising flop")


def main():
    good, folder = sys.argv[1], sys.argv[2]
    lines = read(good)
    chains = blocks(lines)

    # two neighbouring cells of chain 1 swapped
    broken = list(lines)
    cells = chains[1][1]
    position = rising_after_rising(broken, cells)
    first, second = (broken[cells[position + offset]].split(" ") for offset in (-1, 0))
    first[5], second[5] = second[5], first[5]
    broken[cells[position - 1]], broken[cells[position]] = " ".join(first), " ".join(second)
    write(f"{folder}/swapped.txt", broken)
    print(f"swapped: chain 1 slots {first[1]} and {second[1]}, {second[5]} and {first[5]} trade places")

    # chain 2 one shift clock longer in its header
    broken = list(lines)
    fields = broken[chains[2][0]].split(" ")
    fields[3] = str(int(fields[3]) + 1)
    broken[chains[2][0]] = " ".join(fields)
    write(f"{folder}/length.txt", broken)
    print(f"length: chain 2 says length {fields[3]}")

    # chain 2 one cell short, with its slots, length and count made to agree
    broken = list(lines)
    header, cells = chains[2]
    middle = cells[len(cells) // 2]
    print(f"shorter: chain 2 without {broken[middle].split(' ')[5]}")
    del broken[middle]
    cells = [number - (number > middle) for number in cells if number != middle]
    renumber(broken, header, cells)
    write(f"{folder}/shorter.txt", broken)

    # one cell of chain 3 on the falling edge, its slots as they were or recomputed
    broken = list(lines)
    header, cells = chains[3]
    position = rising_after_rising(broken, cells)
    fields = broken[cells[position]].split(" ")
    fields[2] = "fall"
    broken[cells[position]] = " ".join(fields)
    write(f"{folder}/edge_slots.txt", broken)
    renumber(broken, header, cells)
    write(f"{folder}/edge.txt", broken)
    print(f"edge: chain 3 slot {fields[1]}, {fields[5]} on the falling edge")

    # scan-out ports of chains 0 and 1 exchanged, a scan-out port that does not exist, a pad where there is none
    broken = list(lines)
    zero, one = (broken[chains[index][0]].split(" ") for index in (0, 1))
    zero[10], one[10] = one[10], zero[10]
    broken[chains[0][0]], broken[chains[1][0]] = " ".join(zero), " ".join(one)
    write(f"{folder}/ports.txt", broken)
    print(f"ports: chain 0 out at {zero[10]}, chain 1 at {one[10]}")
    broken = list(lines)
    fields = broken[chains[0][0]].split(" ")
    name = fields[10].split("[")[0]
    fields[10] = f"{name}[{len(chains)}]"
    broken[chains[0][0]] = " ".join(fields)
    write(f"{folder}/port_missing.txt", broken)
    print(f"port_missing: chain 0 out at {fields[10]}")

    # the scan-out pads of chains 0 and 1 exchanged, or a pad named on a level without pads
    broken = list(lines)
    zero, one = (broken[chains[index][0]].split(" ") for index in (0, 1))
    if zero[11] == "-":
        zero[11] = "u_pad_pix_data_0"
    else:
        zero[11], one[11] = one[11], zero[11]
    broken[chains[0][0]], broken[chains[1][0]] = " ".join(zero), " ".join(one)
    write(f"{folder}/pad.txt", broken)
    print(f"pad: chain 0 out through {zero[11]}, chain 1 through {one[11]}")

    # one cell of chain 0 and the whole of chain 3 inverted
    broken = list(lines)
    cells = chains[0][1]
    fields = broken[cells[len(cells) // 2]].split(" ")
    fields[3] = str(1 - int(fields[3]))
    broken[cells[len(cells) // 2]] = " ".join(fields)
    write(f"{folder}/inverted_cell.txt", broken)
    print(f"inverted_cell: chain 0 slot {fields[1]}, {fields[5]} with inversion {fields[3]}")
    broken = list(lines)
    fields = broken[chains[3][0]].split(" ")
    fields[13] = str(1 - int(fields[13]))
    broken[chains[3][0]] = " ".join(fields)
    write(f"{folder}/inverted_chain.txt", broken)
    print(f"inverted_chain: chain 3 with inversion {fields[13]} from scan-in to scan-out")

    # a stray line
    broken = list(lines)
    broken.insert(chains[1][1][3], "cell 4 rise 0 flop")
    write(f"{folder}/unparsed.txt", broken)
    print("unparsed: a cell record without a name in chain 1")


if __name__ == "__main__":
    main()
