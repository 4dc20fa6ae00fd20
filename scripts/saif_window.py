#!/usr/bin/env python3
# SAIF of a window: the counts of a trace to its end less those of a trace to its start
import re
import sys

NET = re.compile(r"^(\s*)\((\S+)((?: \([A-Z][A-Z0-9]* \d+\))+)\)$")
FIELD = re.compile(r"\(([A-Z][A-Z0-9]*) (\d+)\)")
OTHER = re.compile(r'^\s*(//.*|\(SAIFILE|\(SAIFVERSION "[^"]*"\)|\(DIRECTION "[^"]*"\)|\(PROGRAM_NAME "[^"]*"\)'
                   r"|\(DIVIDER \S+ *\)|\(TIMESCALE \S+\)|\(INSTANCE \S+|\(NET|\))$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def read(path):
    """Lines of the file as (kind, path of instances, text or name, counts)."""
    rows, opened = [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            scope = tuple(name for name in opened if name)
            if match := DURATION.match(line):
                rows.append(("duration", (), "DURATION", {"DURATION": int(match[1])}))
            elif match := NET.match(line):
                counts = {name: int(value) for name, value in FIELD.findall(match[3])}
                rows.append(("net", scope, match[2], counts, match[1]))
            elif OTHER.match(line):
                text = line.strip()
                if text.startswith("(INSTANCE"):
                    opened.append(text.split()[1])
                elif text in ("(SAIFILE", "(NET"):
                    opened.append("")
                elif text == ")":
                    if not opened:
                        sys.exit(f"{path} line {number}: unbalanced")
                    opened.pop()
                rows.append(("text", scope, line, {}))
            else:
                sys.exit(f"{path} line {number}: unparsed: {line}")
    if opened:
        sys.exit(f"{path} ends inside {len(opened)} open groups")
    return rows


def main():
    start_path, end_path, out_path = sys.argv[1:]
    start = {(row[1], row[2]): row[3] for row in read(start_path) if row[0] in ("net", "duration")}
    lines = []
    for row in read(end_path):
        if row[0] == "text":
            lines.append(row[2])
            continue
        earlier = start.get((row[1], row[2]))
        if earlier is None or earlier.keys() != row[3].keys():
            sys.exit(f"{start_path} has no counts for {'/'.join(row[1] + (row[2],))}")
        counts = {name: value - earlier[name] for name, value in row[3].items()}
        if any(value < 0 for value in counts.values()):
            sys.exit(f"{end_path} counts less than {start_path} for {row[2]}")
        if row[0] == "duration":
            lines.append(f"(DURATION {counts['DURATION']})")
        else:
            fields = " ".join(f"({name} {value})" for name, value in counts.items())
            lines.append(f"{row[4]}({row[2]} {fields})")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


main()
