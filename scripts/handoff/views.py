# ===========================================================================
# views.py : the files and corners of a hand-off
# ===========================================================================

from pathlib import Path

LEVELS = {"lane": "pmr_lane", "top": "pmr_top"}

# Voltage and temperature of the kit's corners, as Liberty states them
CORNERS = {
    "ss": (0.63, 100.0),
    "tt": (0.70, 25.0),
    "ff": (0.77, 0.0),
}

MODES = ("func", "shift")

MANIFEST = "manifest.tsv"


# The top's flat constraints add the lanes' own crossings for flat timing,
# on top of the delivered SDC of each mode beside them
FLAT_SDC = {"pmr_top": [f"pmr_top_flat.{mode}.sdc" for mode in MODES]}


def expected_files(view):
    names = [f"{view}.gds", f"{view}.odb", f"{view}.lef", f"{view}.v", f"{view}.pg.v"]
    names += [f"{view}.{mode}.sdc" for mode in MODES]
    names += FLAT_SDC.get(view, [])
    for corner in CORNERS:
        names += [f"{view}_{corner}.lib", f"{view}_{corner}.spef"]
    return names


def delivered_files(folder):
    """Every file below the level folders, as (level, path from the folder)."""
    folder = Path(folder)
    found = []
    for level, view in LEVELS.items():
        level_folder = folder / view
        if not level_folder.is_dir():
            continue
        for path in sorted(level_folder.rglob("*")):
            if path.is_file():
                found.append((level, path.relative_to(folder).as_posix()))
    return found
