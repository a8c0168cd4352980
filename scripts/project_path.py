# Paths as the generated files name them

import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Kit folders, named by their variable
KIT_VARIABLES = ("PLATFORM_DIR", "SRAM_DIR", "PDK_ROOT")


def _under(path, folder):
    relative = os.path.relpath(path, folder)
    return None if relative == os.pardir or relative.startswith(os.pardir + os.sep) else relative


def project_path(path):
    """Name a path for a generated file

    A path under the project's root is named from the root, also where it is reached through a link at the
    root, such as build. A kit file is named from its folder's variable, such as $PLATFORM_DIR/lib/x.lib.
    Any other path is named by its last two parts after '...', so that no machine path is written.
    """
    path = os.fspath(path)
    relative = _under(os.path.abspath(path), ROOT)
    if relative is not None:
        return relative
    real = os.path.realpath(path)
    relative = _under(real, os.path.realpath(ROOT))
    if relative is not None:
        return relative
    for entry in sorted(os.listdir(ROOT)):
        link = os.path.join(ROOT, entry)
        if os.path.islink(link):
            relative = _under(real, os.path.realpath(link))
            if relative is not None:
                return os.path.normpath(os.path.join(entry, relative))
    for variable in KIT_VARIABLES:
        if os.environ.get(variable):
            relative = _under(real, os.path.realpath(os.environ[variable]))
            if relative is not None:
                return f"${variable}/{relative}"
    parts = [part for part in os.path.normpath(real).split(os.sep) if part]
    return "..." + os.sep + os.sep.join(parts[-2:] if len(parts) > 3 else parts[-1:])
