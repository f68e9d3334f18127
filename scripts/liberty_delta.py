import argparse
import re
import sys
from pathlib import Path

TOP = "rbw_filter"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Unreadable(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def find(token, start):
        try:
            return stream.index(token, start)
        except ValueError:
            raise Unreadable(f"{path}: no '{token}' after token {start}, the file is cut short") from None

    def group_body(top=False):
        nonlocal position
        items = []
        while position < len(stream):
            word = stream[position]
            if word == "}" and not top:
                position += 1
                return items
            name = word
            position += 1
            if position < len(stream) and stream[position] == ":":
                end = find(";", position)
                items.append((name, " ".join(stream[position + 1:end]).strip('"'), None))
                position = end + 1
            elif position < len(stream) and stream[position] == "(":
                end = find(")", position)
                arguments = [word.strip('"') for word in stream[position + 1:end] if word != ","]
                position = end + 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    items.append((name, arguments, group_body()))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise Unreadable(f"{path}: unexpected '{name}' near token {position}")
        if not top:
            raise Unreadable(f"{path}: a group is not closed")
        return items

    items = group_body(top=True)
    libraries = [item for item in items if item[0] == "library" and item[2] is not None]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: no library group")
    return libraries[0][2]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def arcs(path):
    library = parse(path)
    templates = {}
    for name, arguments, body in library:
        if name == "lu_table_template" and body is not None:
            templates[arguments[0]] = [numbers(",".join(values)) for key, values, _ in body if key.startswith("index_")]
    cells = [body for name, arguments, body in library if name == "cell" and arguments == [TOP] and body is not None]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {TOP}")

    found = {}

    def pin(name, body):
        seen = {}
        for key, arguments, group in body:
            if key != "timing" or group is None:
                continue
            attributes = {attribute: value for attribute, value, inner in group if inner is None and isinstance(value, str)}
            # the timing model keeps its early times in the groups with an sdf_cond
            label = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                     attributes.get("timing_sense", ""), "early" if "sdf_cond" in attributes else "late")
            for table, arguments, inner in group:
                if table not in TABLES or inner is None:
                    continue
                index = [numbers(",".join(values)) for entry, values, _ in inner if entry.startswith("index_")]
                index = index or templates.get(arguments[0] if arguments else "", [])
                values = [number for entry, values, _ in inner if entry == "values" for number in numbers(",".join(values))]
                if not values:
                    raise Unreadable(f"{path}: pin {name}: {table} has no values")
                key = label + (table,)
                seen[key] = seen.get(key, 0) + 1
                found[key + (seen[key],)] = (index, values)

    for key, arguments, body in cells[0]:
        if key == "pin" and body is not None:
            pin(arguments[0], body)
        elif key == "bus" and body is not None:
            pin(arguments[0], body)
            for inner_key, inner_arguments, inner_body in body:
                if inner_key == "pin" and inner_body is not None:
                    pin(inner_arguments[0], inner_body)
    if not found:
        raise Unreadable(f"{path}: no timing arc")
    return found


def segment(index, x):
    low = 0
    while low < len(index) - 2 and x > index[low + 1]:
        low += 1
    return low


def line(x0, x1, y0, y1, x):
    return y0 if x1 == x0 else y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# value of a table at a point, linear between the breakpoints and beyond the last ones
def lookup(index, values, point):
    if not index:
        return values[0]
    if len(index) == 1:
        first = index[0]
        if len(first) == 1:
            return values[0]
        i = segment(first, point[0])
        return line(first[i], first[i + 1], values[i], values[i + 1], point[0])
    first, second = index
    columns = len(second)

    def row(i):
        if columns == 1:
            return values[i]
        j = segment(second, point[1])
        return line(second[j], second[j + 1], values[i * columns + j], values[i * columns + j + 1], point[1])

    if len(first) == 1:
        return row(0)
    i = segment(first, point[0])
    return line(first[i], first[i + 1], row(i), row(i + 1), point[0])


def points(index):
    if not index:
        return [()]
    if len(index) == 1:
        return [(x,) for x in index[0]]
    return [(x, y) for x in index[0] for y in index[1]]


def label(key):
    pin, related, kind, sense, side, table, count = key
    text = f"{pin} from {related} {kind}{' ' + sense if sense else ''} {table}{' (early)' if side == 'early' else ''}"
    return text + (f" #{count}" if count > 1 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the later views")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--threshold", type=float, default=0.1, help="smallest move counted, ps")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    for corner in args.corners:
        try:
            old = arcs(Path(args.old) / f"{TOP}_{corner}.lib")
            new = arcs(Path(args.new) / f"{TOP}_{corner}.lib")
        except (Unreadable, OSError, ValueError) as error:
            print(f"liberty delta: {error}")
            print("liberty delta: FAIL, the comparison could not run")
            sys.exit(1)

        moves = []
        reshaped = []
        for key in sorted(set(old) & set(new)):
            (old_index, old_values), (new_index, new_values) = old[key], new[key]
            if len(old_index) != len(new_index):
                reshaped.append(key)
                continue
            # The breakpoints follow the slews and loads at the ports, so the later table is read at the earlier one's.
            try:
                differences = [(lookup(new_index, new_values, point) - lookup(old_index, old_values, point)) * 1000
                               for point in points(old_index)]
            except IndexError:
                print(f"liberty delta: {corner}: {label(key)}: the values do not fill the table")
                print("liberty delta: FAIL, the comparison could not run")
                sys.exit(1)
            largest = max(differences, key=abs)
            moves.append((abs(largest), largest, key))
        moved = [move for move in moves if move[0] >= args.threshold]
        moved.sort(key=lambda move: (-move[0], label(move[2])))
        grown = sum(1 for move in moved if move[1] > 0)

        arcs_compared = {move[2][:5] for move in moves}
        arcs_moved = {move[2][:5] for move in moved}

        print(f"liberty delta {corner}: {len(arcs_compared)} arcs ({len(moves)} tables) compared, {len(arcs_moved)} arcs "
              f"({len(moved)} tables) moved by {args.threshold} ps or more, {grown} tables grew and "
              f"{len(moved) - grown} shrank, {len(set(old) - set(new))} tables only in the old view, "
              f"{len(set(new) - set(old))} only in the new")
        for _, largest, key in moved[:args.show]:
            print(f"liberty delta {corner}:   {largest:+8.1f} ps  {label(key)}")
        for key in reshaped:
            print(f"liberty delta {corner}:   not compared, the table has another number of dimensions: {label(key)}")
        for key in sorted(set(old) ^ set(new))[:args.show]:
            print(f"liberty delta {corner}:   only in the {'old' if key in old else 'new'} view: {label(key)}")


if __name__ == "__main__":
    main()
