import sys


def plain(name):
    return name.replace("\\", "")


# Arguments: input SPEF, output SPEF, a file with one net name a line. A listed net that is in neither the
# name map nor a D_NET line stops the stage, since the list and the SPEF then disagree.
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
