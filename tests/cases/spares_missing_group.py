#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_missing_group.py : final DEF without its middle spare group
# ----------------------------------------------------------------------------

# The spare group nearest the middle of the die is taken out with its tie
# cells and their connections, and nets left without a pin are dropped. Rows
# around the middle then lie beyond the radius of every remaining group.

import argparse
import collections
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{2,})_\S+$")


def spare_groups(path):
    die = None
    groups = collections.defaultdict(list)
    members = collections.Counter()
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                words = line.split()
                match = SPARE_NAME.match(words[1]) if len(words) > 1 and words[0] == "-" else None
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    members[match.group(1)] += 1
                if match and place:
                    groups[match.group(1)].append((int(place.group(1)), int(place.group(2))))
    if die is None:
        raise SystemExit(f"spares_missing_group: no DIEAREA in {path}")
    return die, groups, members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, groups, members = spare_groups(arguments.layout)
    if not groups:
        raise SystemExit(f"spares_missing_group: no placed spare group in {arguments.layout}")
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in groups.items()}
    group = min(centres, key=lambda name: abs(centres[name][0] - middle[0]) + abs(centres[name][1] - middle[1]))
    prefix = f"spare_{group}_"
    connection = re.compile(r"\( " + re.escape(prefix) + r"\S+ \S+ \) ?")

    removed = 0
    dropped = 0
    nets = []
    statement = []
    section = None
    with open(arguments.layout) as stream, open(arguments.out, "w") as out:
        for line in stream:

            # Components of the group
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    out.write(line)
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if text.split()[1].startswith(prefix):
                    removed += 1
                else:
                    out.write(text)
                continue

            # Connections to the group, held back until the count is known
            if section == "NETS":
                if line.startswith("END NETS"):
                    out.write(f"NETS {len(nets)} ;\n")
                    out.writelines(nets)
                    out.write(line)
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if prefix in text:
                    text = connection.sub("", text)
                    head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
                    if "( " not in head:
                        dropped += 1
                        continue
                nets.append(text)
                continue

            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
                out.write(f"COMPONENTS {int(line.split()[1]) - members[group]} ;\n")
            elif line.startswith("NETS "):
                section = "NETS"
            else:
                out.write(line)

    if section is not None or removed != members[group]:
        raise SystemExit(f"spares_missing_group: {arguments.layout} could not be rewritten")
    print(f"spares_missing_group: group {group} at ({centres[group][0] / 1000:.1f}, {centres[group][1] / 1000:.1f}) um taken out, "
          f"{removed} cells and {dropped} nets, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
