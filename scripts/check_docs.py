#!/usr/bin/env python3
"""Build every reStructuredText document and fail on any warning."""
import glob
import io
import sys

from docutils.core import publish_string


def main():
    failed = 0
    for path in sorted(glob.glob("doc/*.rst")):
        messages = io.StringIO()
        publish_string(open(path).read(), source_path=path, writer_name="null",
                       settings_overrides={"warning_stream": messages, "report_level": 2,
                                           "halt_level": 5})
        text = messages.getvalue().strip()
        if text:
            failed += 1
            print(text)
        print(f"{path}: {'FAILED' if text else 'ok'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
