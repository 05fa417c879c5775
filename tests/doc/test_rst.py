# ============================================================================
# test_rst.py : every reStructuredText file of doc/ and runs/ parses cleanly
# ============================================================================

# A table or title that docutils cannot read renders as an error block, and
# the figures in it are lost to the reader. Each file is parsed with
# warnings raised as errors; the two bad inputs below are faults that were
# found in committed records this way.

import glob
import os

import docutils.core
import docutils.utils
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FILES = sorted(glob.glob(os.path.join(ROOT, "doc", "*.rst")) + glob.glob(os.path.join(ROOT, "runs", "*.rst")))


def parse(text, source):
    docutils.core.publish_doctree(text, source_path=source,
                                  settings_overrides={"halt_level": 2, "report_level": 5})


def test_files_found():
    assert len(FILES) >= 10


@pytest.mark.parametrize("path", FILES, ids=lambda path: os.path.relpath(path, ROOT))
def test_parses(path):
    with open(path) as handle:
        parse(handle.read(), path)


# Text wider than its column: the first cell runs into the margin.
WIDE_CELL = """
=====  =====
Step   Tile
=====  =====
export (LEF)  39.2
=====  =====
"""

# A title whose overline is shorter than the title.
SHORT_OVERLINE = """
=====
Run T5: tile
=====
"""


@pytest.mark.parametrize("text", [WIDE_CELL, SHORT_OVERLINE], ids=["wide cell", "short overline"])
def test_bad_input_fails(text):
    with pytest.raises(docutils.utils.SystemMessage):
        parse(text, "bad.rst")
