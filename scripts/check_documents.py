#!/usr/bin/env python3
"""Parse every reStructuredText file of the project and fail on any warning."""
import pathlib
import sys

import docutils.core
import docutils.utils

ROOT = pathlib.Path(__file__).resolve().parent.parent
files = [ROOT / "README.rst"] + sorted(ROOT.glob("doc/*.rst")) + sorted(ROOT.glob("runs/*.rst")) + sorted(ROOT.glob("tools/*.rst"))
if not files:
    sys.exit("no documents found")
bad = 0
for path in files:
    try:
        docutils.core.publish_string(
            path.read_text(), source_path=str(path), writer_name="null",
            settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": False})
    except docutils.utils.SystemMessage as message:
        print(f"FAIL {path.relative_to(ROOT)}: {message}")
        bad += 1
print(f"{len(files) - bad} passed, {bad} failed")
sys.exit(1 if bad else 0)
