#!/usr/bin/env python3
"""Writes SystemVerilog sources to stdout with every module that they define renamed PREFIX + name.

Usage: prefix_modules.py PREFIX FILE...

Whole-word uses of each defined name are renamed, declarations and instances alike, so that a second
copy of the design can be elaborated beside the first. Cells and macros of the kit keep their names.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: prefix_modules.py PREFIX FILE...")
    prefix = sys.argv[1]
    texts = []
    for path in sys.argv[2:]:
        with open(path) as source:
            texts.append((path, source.read()))

    names = set()
    for path, text in texts:
        found = re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
        if not found:
            sys.exit(f"prefix_modules.py: no module in {path}")
        names.update(found)

    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path, text in texts:
        renamed = pattern.sub(lambda match: prefix + match.group(1), text)
        print(f"// {path}, modules renamed with the prefix {prefix}")
        print(renamed)


if __name__ == "__main__":
    main()
