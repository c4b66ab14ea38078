#!/usr/bin/env python3
"""Builds each document with docutils; any warning, missing include or bad table fails."""
import io
import os
import sys

import docutils.core
import docutils.utils

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOCS = ["doc/specification.rst", "doc/interface.rst", "doc/design_review.rst", "doc/handoff.rst"]


def build(path):
    stream = io.StringIO()
    try:
        docutils.core.publish_doctree(
            open(os.path.join(ROOT, path)).read(),
            source_path=os.path.join(ROOT, path),
            settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": stream})
    except docutils.utils.SystemMessage as e:
        return str(e)
    return stream.getvalue().strip()


def unincluded():
    """Parts under doc/spec that no document includes, and so no build checks."""
    included = set()
    pending = [os.path.join(ROOT, path) for path in DOCS]
    while pending:
        path = pending.pop()
        for line in open(path).read().splitlines():
            if line.startswith(".. include::"):
                target = os.path.normpath(os.path.join(os.path.dirname(path), line.split("::", 1)[1].strip()))
                if target not in included and os.path.exists(target):
                    included.add(target)
                    pending.append(target)
    spec = os.path.join(ROOT, "doc", "spec")
    return sorted(f"spec/{name}" for name in os.listdir(spec)
                  if name.endswith(".rst") and os.path.join(spec, name) not in included)


def main():
    failed = 0
    for part in unincluded():
        failed += 1
        print(f"FAIL doc/{part}: not included by any document, so never built")
    for path in DOCS:
        problem = build(path)
        if problem:
            failed += 1
            print(f"FAIL {path}: {problem}")
        else:
            print(f"ok {path}")
    print(f"{len(DOCS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
