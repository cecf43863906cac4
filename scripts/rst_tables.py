"""Reading list tables and simple tables from the project's reStructuredText documents."""

import re


class TableError(Exception):
    pass


def _cell_text(lines):
    return " ".join(part.strip() for part in lines if part.strip()).strip()


def list_tables(text):
    """Return every list-table as a list of rows, each a list of cell strings."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        directive_indent = len(lines[index]) - len(lines[index].lstrip())
        index += 1
        rows = []
        row = None
        cell = None
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            indent = len(line) - len(line.lstrip())
            if stripped and indent <= directive_indent:
                break
            if stripped.startswith(":"):
                index += 1
                continue
            match = re.match(r"^(\s*)\* - ?(.*)$", line)
            if match:
                if row is not None:
                    row.append(cell)
                    rows.append([_cell_text(c) for c in row])
                row = []
                cell = [match.group(2)]
            elif re.match(r"^\s+- ?(.*)$", line) and row is not None and stripped.startswith("-"):
                row.append(cell)
                cell = [stripped[1:]]
            elif stripped and cell is not None:
                cell.append(stripped)
            index += 1
        if row is not None:
            row.append(cell)
            rows.append([_cell_text(c) for c in row])
        tables.append(rows)
    return tables


def find_list_table(text, first_header):
    for rows in list_tables(text):
        if rows and rows[0] and rows[0][0] == first_header:
            return rows
    raise TableError(f"no list table with first column '{first_header}'")


def simple_table(lines):
    """Return the body rows of a simple table given as its lines, rules included."""
    rules = [i for i, line in enumerate(lines) if re.match(r"^=+( +=+)*\s*$", line)]
    if len(rules) != 3:
        raise TableError("a simple table needs a header rule, a header and a closing rule")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        rows.append(cells)
    return rows


def literal(cell):
    """Strip inline literal markup from a cell."""
    return cell.replace("``", "").strip()
