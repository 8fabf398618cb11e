# ==============================================================================
# conftest.py : import path of the model tests
# ==============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
