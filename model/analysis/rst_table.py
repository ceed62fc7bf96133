# ----------------------------------------------------------------------------
# rst_table.py : simple tables in the layout of the specification
# ----------------------------------------------------------------------------


def simple_table(headers, rows):
    # headers: one list of lines per column; rows: one list of cells per row
    depth = max(len(h) for h in headers)
    columns = [list(h) + [""] * (depth - len(h)) for h in headers]
    widths = [max(len(c) for c in col + [str(r[i]) for r in rows]) for i, col in enumerate(columns)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule]
    for line in range(depth):
        out.append("  ".join(columns[i][line].ljust(widths[i]) for i in range(len(widths))).rstrip())
    out.append(rule)
    for r in rows:
        out.append("  ".join(str(c).ljust(widths[i]) for i, c in enumerate(r)).rstrip())
    out.append(rule)
    return "\n".join(out)


def check_tables(path, tables, closing=True):
    # every table must appear verbatim in the document
    text = open(path).read()
    missing = [t for t in tables if t not in text]
    for t in missing:
        print("not in {}:\n{}\n".format(path, t))
    print("tables: {} of {} found in {}".format(len(tables) - len(missing), len(tables), path))
    if closing:
        print("{} passed, {} failed".format(len(tables) - len(missing), len(missing)))
    return len(missing)
