# ==============================================================================
# stamp.py
# Content key of a stage's inputs
# ==============================================================================

# Usage: stamp.py KEY_FILE [FILE ...] [-- SETTING ...]
# The key file is rewritten only when the content of the inputs changes, so
# that make redoes a stage for new content and never for a new date alone.

import hashlib
import pathlib
import sys

key_file = pathlib.Path(sys.argv[1])
words = sys.argv[2:]
files, settings = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])

digest = hashlib.sha256()
for name in files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(name.encode() + b"\0")
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
for setting in settings:
    digest.update(setting.encode() + b"\0")

key = digest.hexdigest() + "\n"
if not key_file.exists() or key_file.read_text() != key:
    key_file.parent.mkdir(parents=True, exist_ok=True)
    key_file.write_text(key)
