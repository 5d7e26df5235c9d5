#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list."""
import sys


def main():
    spef_in, names_file, spef_out = sys.argv[1:4]
    with open(names_file) as names:
        dropped_names = {line.strip() for line in names if line.strip()}

    dropped_keys = set()
    found = set()
    skipping = False
    written = 0
    with open(spef_in) as source, open(spef_out, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    if fields[1] in dropped_names:
                        dropped_keys.add(fields[0])
                        found.add(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in dropped_keys or key in dropped_names
                if skipping:
                    found.add(key)
            if not skipping:
                target.write(line)
                continue
            if line.startswith("*END"):
                skipping = False
                written += 1

    print(f"spef_without: {written} nets left out of {spef_out}, "
          f"{len(dropped_names) - len(found & dropped_names)} of {len(dropped_names)} names not in the file")


if __name__ == "__main__":
    main()
