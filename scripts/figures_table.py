#!/usr/bin/env python3
# ==============================================================================
# figures_table.py  Sign-off figures of two runs side by side
# ==============================================================================
"""Usage: figures_table.py OLD/report.json NEW/report.json OLD_NAME NEW_NAME"""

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
    if old == new:
        return "="
    if old == 0:
        return f"{new - old:+.4g}"
    return f"{new - old:+.4g} ({100.0 * (new - old) / abs(old):+.2f}%)"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    try:
        old = json.load(open(sys.argv[1]))["figures"]
        new = json.load(open(sys.argv[2]))["figures"]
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
