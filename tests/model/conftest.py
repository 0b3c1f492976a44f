# ==========================================================================
# conftest.py  Path setup for the reference model tests
# ==========================================================================

import pathlib
import sys

# The tests import the model as model.zsp_model from the repository root.
ROOT = pathlib.Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
