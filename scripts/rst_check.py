#!/usr/bin/env python3
# ============================================================================
# rst_check.py    Parse every reStructuredText file of the project
# ============================================================================

import io
import subprocess
import sys

import docutils.core
import docutils.utils


def check(path):
    messages = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": messages,
    }
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    return messages.getvalue()


def main():
    # Files named on the command line, else every tracked .rst file
    paths = sys.argv[1:]
    if not paths:
        listing = subprocess.run(["git", "ls-files", "*.rst"], check=True,
                                 capture_output=True, text=True)
        paths = listing.stdout.split()
    if not paths:
        print("RST_CHECK FAIL no reStructuredText file found")
        return 1

    failed = 0
    for path in paths:
        report = check(path)
        if report:
            failed += 1
            print(report.rstrip())
        print(f"{'FAIL' if report else 'ok  '}  {path}")

    verdict = "FAIL" if failed else "PASS"
    print(f"RST_CHECK {verdict} {len(paths) - failed} of {len(paths)} files parse without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
