# ============================================================================
# damage.py
# File access shared by the fault cases
# ============================================================================

import os
import sys
from pathlib import Path


def build_file(relative):
    """A file of the build folder, which must be a copy and not a link.

    The cases run in sign-off's copy of the project, where build/ is a
    folder of its own. In a checkout build/ is a link to the real build,
    so a case refuses to run there.
    """
    build = Path("build")
    if build.is_symlink() or not build.is_dir():
        sys.exit("refused: build/ is a link or missing, and a fault case damages a copied build only")
    path = build / relative
    if not path.is_file():
        sys.exit(f"{path} not found")
    return path


def rewrite(path, change):
    """Passes every line of a file through change() and returns the number
    of lines that it changed. The file is replaced, never edited in place."""
    temporary = path.with_name(path.name + ".damaged")
    changed = 0
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            new = change(line)
            changed += new != line
            target.write(new)
    os.replace(temporary, path)
    return changed


def expect(count, wanted, what):
    if count != wanted:
        sys.exit(f"damage not applied: {count} {what} changed, expected {wanted}")
    print(f"damaged: {what} ({count})")
