"""Lane words of a tfmodel event file, {frame 1, frame 2} of 26 lanes per crossing, one a line.
The testbench sends its own idle and resyncs, so R lines and comments are left out."""

import sys

LANES = 26


def main(source_path, out_path):
    count = 0
    with open(source_path) as source, open(out_path, "w") as out:
        for number, line in enumerate(source, 1):
            tokens = line.split()
            if not tokens or tokens[0] == "R" or tokens[0].startswith("#"):
                continue
            if tokens[0] != "C":
                sys.exit(f"{source_path}:{number}: unparsed line")
            rest = tokens[3:]
            if len(rest) in (2 * LANES, 2 * LANES + 1):
                first, second = rest[:LANES], rest[LANES:2 * LANES]
            elif len(rest) in (2, 3) and len(rest[0]) == 2 * LANES and len(rest[1]) == 2 * LANES:
                first = [rest[0][2 * lane:2 * lane + 2] for lane in range(LANES)]
                second = [rest[1][2 * lane:2 * lane + 2] for lane in range(LANES)]
            else:
                sys.exit(f"{source_path}:{number}: wrong number of fields")
            for frame1, frame2 in zip(first, second):
                out.write(f"{(int(frame1, 16) << 7) | int(frame2, 16):04x}\n")
            count += 1
    if count == 0:
        sys.exit(f"{source_path}: empty stream")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
