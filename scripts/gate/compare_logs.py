"""Result logs of two netlists, beat by beat."""

import argparse
import re
import sys

RECORD_KINDS = {1: "summary beat 0", 2: "summary beat 1", 3: "point"}


def read_log(path):
    """Result beats and APB reads of a bench log's RECORD lines, in order."""
    beats = []
    reads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["RECORD", "beat"] and len(words) == 3 and re.fullmatch(r"[01][0-9a-f]{16}", words[2]):
                beats.append(int(words[2], 16))
            elif words[:2] == ["RECORD", "read"] and len(words) == 4 and re.fullmatch(r"[0-9a-f]{4} [0-9a-f]{8}", " ".join(words[2:])):
                reads.append((int(words[2], 16), int(words[3], 16)))
            elif words and words[0] == "RECORD":
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
    return beats, reads


def describe(beat):
    """A beat with its record fields, as the interface defines them."""
    data = beat & (1 << 64) - 1
    kind = data >> 60
    text = f"{beat >> 64}_{data:016x} ({RECORD_KINDS.get(kind, f'type {kind}')}"
    if kind == 1:
        text += f", error power total {data & (1 << 40) - 1}, count {data >> 40 & 0x1FFF}"
    elif kind == 2:
        text += f", symbol {data & 0xFFFF}, phase {data >> 16 & 0xFFFF}"
    elif kind == 3:
        text += f", k {data >> 32 & 0x1FFF}"
    return text + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="log of the first netlist")
    parser.add_argument("second", help="log of the second netlist")
    parser.add_argument("--names", nargs=2, default=("first", "second"))
    arguments = parser.parse_args()
    first_name, second_name = arguments.names

    first_beats, first_reads = read_log(arguments.first)
    second_beats, second_reads = read_log(arguments.second)
    print(f"{first_name}: {len(first_beats)} result beats, {len(first_reads)} APB reads")
    print(f"{second_name}: {len(second_beats)} result beats, {len(second_reads)} APB reads")
    if not first_beats or not second_beats:
        print("DIFFER  a log holds no result beat, so there is nothing to compare")
        return 1

    # Compare the result stream
    differences = 0
    for index, (first, second) in enumerate(zip(first_beats, second_beats)):
        if first != second:
            if differences == 0:
                print(f"first difference at beat {index}:")
                print(f"  {first_name:8s} {describe(first)}")
                print(f"  {second_name:8s} {describe(second)}")
            differences += 1
    if len(first_beats) != len(second_beats):
        print(f"the logs hold {len(first_beats)} and {len(second_beats)} beats")
        differences += 1
    summaries = sum(1 for beat in first_beats if beat >> 60 & 0xF == 1)
    print(f"{min(len(first_beats), len(second_beats))} result beats compared ({summaries} summaries), {differences} differ")

    # Compare the registers and tables that the host read
    read_differences = 0
    for index, (first, second) in enumerate(zip(first_reads, second_reads)):
        if first != second:
            if read_differences == 0:
                print(f"first difference at APB read {index}: {first_name} 0x{first[0]:04x} = 0x{first[1]:08x}, "
                      f"{second_name} 0x{second[0]:04x} = 0x{second[1]:08x}")
            read_differences += 1
    if len(first_reads) != len(second_reads):
        print(f"the logs hold {len(first_reads)} and {len(second_reads)} APB reads")
        read_differences += 1
    print(f"{min(len(first_reads), len(second_reads))} APB reads compared, {read_differences} differ")

    if differences or read_differences:
        print("DIFFER")
        return 1
    print("IDENTICAL")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"DIFFER  cannot compare: {error}")
        sys.exit(1)
