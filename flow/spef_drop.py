"""Copy a SPEF file without the nets named in a list.

Usage: spef_drop.py IN.spef NAMES.txt OUT.spef

NAMES.txt holds one net name a line, as the database spells it. Names are
compared with their backslash escapes removed, since the SPEF writer and the
database escape brackets differently. The number of nets left out is printed
on standard output; the ECO stage checks it against the nets it expects.
The script fails on a file that has no *D_NET or an unterminated net.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NAMES.txt OUT.spef")
    source, names_file, target = argv[1:]
    with open(names_file) as f:
        names = {plain(line.strip()) for line in f if line.strip()}
    name_map = {}
    dropped = 0
    nets = 0
    in_map = False
    skipping = False
    in_net = False
    with open(source) as src, open(target, "w") as out:
        for line in src:
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"{source}: *D_NET inside a net")
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"{source}: unparsed line {line.strip()!r}")
                token = fields[1]
                name = name_map.get(token, token)
                nets += 1
                in_net = True
                skipping = plain(name) in names
                if skipping:
                    dropped += 1
                    continue
            elif line.startswith("*END"):
                if not in_net:
                    sys.exit(f"{source}: *END outside a net")
                in_net = False
                if skipping:
                    skipping = False
                    continue
            elif skipping:
                continue
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not in_net:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1]
                elif fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    in_map = False
            out.write(line)
    if nets == 0:
        sys.exit(f"{source}: no *D_NET")
    if in_net:
        sys.exit(f"{source}: the last net has no *END")
    print(dropped)


if __name__ == "__main__":
    main(sys.argv)
