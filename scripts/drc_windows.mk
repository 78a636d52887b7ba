DRC_WINDOWS = python3 scripts/drc_windows.py
