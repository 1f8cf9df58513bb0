#!/usr/bin/env python3
# ==============================================================================
# figures_table.py  Sign-off figures of two runs side by side
# ==============================================================================
"""Usage: figures_table.py OLD NEW OLD_NAME NEW_NAME

OLD and NEW are a sign-off run's report.json, or a table that this script
wrote, whose column OLD_NAME (or NEW_NAME) is then read back."""

import json
import sys


def figure_text(value):
    if value is None:
        return "-"
    if isinstance(value, bool):
        return str(value).lower()
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        if value == int(value) and abs(value) >= 1:
            return f"{int(value):,}"
        if abs(value) >= 1000:
            return f"{value:,.1f}"
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def change_text(old, new):
    if not isinstance(old, (int, float)) or not isinstance(new, (int, float)):
        return ""
    if old == new or figure_text(old) == figure_text(new):
        return "="
    if old == 0:
        return f"{new - old:+.4g}"
    return f"{new - old:+.4g} ({100.0 * (new - old) / abs(old):+.2f}%)"


def table_figures(path, column):
    lines = open(path).read().splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith("=")]
    if len(rules) != 3:
        raise ValueError(f"{path}: not a figures table")
    header = lines[rules[0] + 1].split()
    if column not in header[1:3]:
        raise ValueError(f"{path}: no column {column}")
    index = header.index(column)
    figures = {}
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) < 3:
            raise ValueError(f"{path}: unparsed line: {line}")
        text = fields[index].replace(",", "")
        if text == "-":
            figures[fields[0]] = None
        elif text in ("true", "false"):
            figures[fields[0]] = text == "true"
        else:
            try:
                figures[fields[0]] = int(text) if text.lstrip("-").isdigit() else float(text)
            except ValueError:
                figures[fields[0]] = text
    return figures


def read_figures(path, column):
    if path.endswith(".rst"):
        return table_figures(path, column)
    return json.load(open(path))["figures"]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    try:
        old = read_figures(sys.argv[1], sys.argv[3])
        new = read_figures(sys.argv[2], sys.argv[4])
    except (OSError, ValueError, KeyError) as error:
        print(f"FIGURES FAIL: {error}")
        sys.exit(1)

    rows = [("Figure", sys.argv[3], sys.argv[4], "Change")]
    for name in list(old) + [name for name in new if name not in old]:
        rows.append((name, figure_text(old.get(name)), figure_text(new.get(name)),
                     change_text(old.get(name), new.get(name))))

    widths = [max(len(row[k]) for row in rows) for k in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
