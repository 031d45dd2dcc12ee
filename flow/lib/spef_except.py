"""Copy a SPEF file without the nets named in a list, so that those nets fall back to estimates.

Used by flow/lib/eco.tcl: the nets that the ECO's slew repair split keep their names, and their extracted
parasitics would describe wires that no longer exist. Arguments: input SPEF, output SPEF, a file with one
net name a line. Names compare without their escape characters. Exits with 1 if a listed net is neither in
the SPEF's name map nor in a D_NET line, since such a name means the list and the SPEF disagree.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    dropped_keys = set()
    found = set()
    with open(source) as src, open(target, "w") as dst:
        in_map = False
        skipping = False
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*"):
                key, _, name = line.rstrip("\n").partition(" ")
                if plain(name) in wanted:
                    dropped_keys.add(key)
                    found.add(plain(name))
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if key in dropped_keys or plain(key) in wanted:
                    skipping = True
                    found.add(plain(key))
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            dst.write(line)
    missing = wanted - found - {plain(key) for key in dropped_keys}
    if missing:
        print(f"spef_except: {len(missing)} listed nets not in {source}, first {sorted(missing)[:3]}", file=sys.stderr)
        return 1
    print(f"spef_except: {len(wanted)} nets left out of {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
