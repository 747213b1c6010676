import argparse
import os
import re
import sys

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
HEADERS = ("index ", "new file mode ", "deleted file mode ", "old mode ", "new mode ", "similarity index ",
           "dissimilarity index ", "rename from ", "rename to ", "copy from ", "copy to ")
NO_FILE = "/dev/null"


class Unreadable(Exception):
    pass


class Section:
    def __init__(self, number, line):
        self.number = number
        self.named = []
        self.headers = []
        self.old = None
        self.new = None
        self.removed = []
        self.added = 0


def strip_path(text, number):
    # the path of a --- or +++ line, as patch -p1 takes it
    path = text.split("\t")[0].strip()
    if path == NO_FILE:
        return NO_FILE
    if not path.startswith(("a/", "b/")):
        raise Unreadable(f"line {number}: path {path} has no a/ or b/ prefix")
    path = os.path.normpath(path[2:])
    if path.startswith("..") or os.path.isabs(path):
        raise Unreadable(f"line {number}: path {path} leaves the project")
    return path


def parse(lines):
    sections = []
    section = None
    k = 0
    while k < len(lines):
        line = lines[k]
        number = k + 1
        k += 1
        if line.startswith("diff "):
            section = Section(number, line)
            words = line.split()
            if words[1] == "--git":
                if len(words) != 4:
                    raise Unreadable(f"line {number}: diff header without two paths")
                section.named = [strip_path(word, number) for word in words[2:]]
            sections.append(section)
            continue
        if section is None:
            raise Unreadable(f"line {number}: text ahead of the first diff header")
        if section.old is None and line.startswith(HEADERS):
            section.headers.append(line)
            continue
        if line.startswith("--- ") and section.old is None:
            section.old = strip_path(line[4:], number)
            if k >= len(lines) or not lines[k].startswith("+++ "):
                raise Unreadable(f"line {number}: --- without a +++ line")
            section.new = strip_path(lines[k][4:], number + 1)
            k += 1
            continue
        match = HUNK.match(line)
        if match and section.old is not None:
            old_left = int(match.group(2) or "1")
            new_left = int(match.group(4) or "1")
            old_line = int(match.group(1))
            while old_left > 0 or new_left > 0:
                if k >= len(lines):
                    raise Unreadable(f"line {number}: hunk ends early")
                body = lines[k]
                k += 1
                if body.startswith("\\"):
                    continue
                if body.startswith(" ") and old_left > 0 and new_left > 0:
                    old_left -= 1
                    new_left -= 1
                    old_line += 1
                elif body.startswith("-") and old_left > 0:
                    section.removed.append((old_line, body[1:]))
                    old_left -= 1
                    old_line += 1
                elif body.startswith("+") and new_left > 0:
                    section.added += 1
                    new_left -= 1
                else:
                    raise Unreadable(f"line {k}: '{body[:40]}' does not fit the hunk at line {number}")
            while k < len(lines) and lines[k].startswith("\\"):
                k += 1
            continue
        raise Unreadable(f"line {number}: unparsed '{line[:60]}'")
    for section in sections:
        if section.old is None and not section.headers:
            raise Unreadable(f"line {section.number}: diff header without file lines")
    return sections


def under(path, folder):
    return path != NO_FILE and (path == folder or path.startswith(folder + "/"))


def findings(sections, root):
    found = []
    for section in sections:
        paths = [path for path in [section.old, section.new] + section.named if path not in (None, NO_FILE)]
        bench = [path for path in paths if under(path, "tb")]
        cases = [path for path in paths if under(path, "tests/cases")]
        moved = [line.strip() for line in section.headers if line.startswith(("deleted file", "old mode", "new mode", "rename", "copy"))]
        if bench:
            for line, text in section.removed:
                found.append(f"{bench[0]} line {line} removed or changed: {text.strip()[:80]}")
            if section.new == NO_FILE:
                found.append(f"{bench[0]} deleted")
            for header in moved:
                found.append(f"{bench[0]}: {header}")
        if cases:
            path = cases[0]
            if section.old != NO_FILE or os.path.exists(os.path.join(root, path)):
                found.append(f"{path} is a committed case file, and the patch changes it")
            for header in moved:
                found.append(f"{path}: {header}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--root", default=".", help="project root that the patch applies to")
    arguments = parser.parse_args()

    try:
        with open(arguments.patch, newline="") as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        sections = parse([line.rstrip("\r") for line in lines])
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"eco patch check: {arguments.patch} unreadable: {error}")
        return 1
    if not sections:
        print(f"eco patch check: {arguments.patch} holds no file")
        return 1

    found = findings(sections, arguments.root)
    for text in found:
        print(f"eco patch check: {text}")
    if found:
        print(f"eco patch check: FAIL, {len(found)} findings in {arguments.patch}. The bench may only gain lines, "
              "and the committed cases stay as they are.")
        return 1
    added = sum(section.added for section in sections if under(section.new, "tb"))
    new_cases = sorted(section.new for section in sections if under(section.new, "tests/cases"))
    print(f"eco patch check: PASS, {len(sections)} files, {added} lines added to tb/ and none removed, "
          f"new case files {' '.join(new_cases) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
