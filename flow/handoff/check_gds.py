import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: check_gds.py GDS TOP FLOOR [CHILD ...]")
    path, top_name, floor = sys.argv[1:4]
    children = sys.argv[4:]
    layout = db.Layout()
    layout.read(path)

    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        errors.append(f"top cells {tops}, expected only {top_name}")
    below = layout.cells() - 1
    if below <= int(floor):
        errors.append(f"{below} cells below the top, the floor is {floor}")
    top = layout.cell(top_name)
    if top is not None:
        placed = {layout.cell(index).name for index in top.each_child_cell()}
        for child in children:
            if child not in placed:
                errors.append(f"{child} is not placed in {top_name}")
    for error in errors:
        print(f"gds: error: {path}: {error}")
    if errors:
        raise SystemExit(1)
    print(f"gds: {path}: top cell {top_name}, {below} cells below it")


if __name__ == "__main__":
    main()
