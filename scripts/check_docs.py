#!/usr/bin/env python3
# Parses reStructuredText documents and fails on any warning or error
# Usage: check_docs.py FILE.rst...

import io
import os
import re
import sys

import docutils.core
import docutils.nodes

MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*):? \((?P<level>[A-Z]+)/\d\) (?P<text>.*)$")
IMAGE = re.compile(r"^\s*\.\. +(?:image|figure):: +(\S+)")


def image_lines(text):
    lines = {}
    for number, line in enumerate(text.splitlines(), 1):
        found = IMAGE.match(line)
        if found:
            lines.setdefault(found[1], []).append(number)
    return lines


def all_nodes(tree, kind):
    if hasattr(tree, "findall"):
        return list(tree.findall(kind))
    return list(tree.traverse(kind))


def check(path):
    faults = []

    # Parse
    # The warning stream takes every message at level 2 and above, and no
    # level stops the parse, so that one run lists every fault of a file.
    # No docutils.conf is read, so that none can change these levels.
    # Includes are read relative to the file itself.
    stream = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "input_encoding": "utf-8",
        "file_insertion_enabled": True,
        "raw_enabled": False,
        "_disable_config": True,
    }
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)

    # A message is its first line and the lines up to a blank one. The
    # source text that docutils quotes after the blank line is left out.
    message = None
    for line in stream.getvalue().splitlines() + [""]:
        found = MESSAGE.match(line)
        if found:
            message = found
            faults.append([found["source"], found["line"], found["level"].lower(), found["text"]])
        elif message and line.strip():
            faults[-1][3] += " " + line.strip()
        else:
            message = None
    faults = ["%s:%s: %s: %s" % tuple(fault) for fault in faults]

    # Images
    # The parser takes any name, so each image is looked up beside the file
    # that names it. Image nodes carry no line, which is found in the text.
    folder = os.path.dirname(path)
    lines = image_lines(text)
    for node in all_nodes(tree, docutils.nodes.image):
        uri = node["uri"]
        line = lines[uri].pop(0) if lines.get(uri) else ""
        if "://" in uri:
            continue
        if not os.path.isfile(os.path.join(folder, uri)):
            faults.append("%s:%s: error: image %s does not exist" % (path, line, uri))
    return faults


def main():
    if len(sys.argv) < 2:
        print("usage: check_docs.py FILE.rst...")
        return 2
    files = sys.argv[1:]
    faults = []
    failed = 0
    for path in files:
        if os.path.isfile(path):
            found = check(path)
        else:
            found = ["%s: error: no such file" % path]
        faults.extend(found)
        failed += bool(found)
    for fault in faults:
        print(fault)
    if faults:
        print("FAIL docs: %d of %d documents have warnings or errors (%d in all)" % (failed, len(files), len(faults)))
        return 1
    print("PASS docs: %d %s without a warning, every image exists" % (len(files), "document parses" if len(files) == 1 else "documents parse"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
