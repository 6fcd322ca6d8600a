import json
import os
import re
import sys

SET = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")


def words(value):
    value = value.strip()
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    return value.split()


def load(path):
    found = {}
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            match = SET.match(line)
            if match:
                found[match.group(1)] = words(match.group(2))
    return found


def scalar(settings, name, default=None):
    if name not in settings:
        if default is None:
            raise KeyError(f"setting {name} is missing")
        return default
    return " ".join(settings[name])


def rtl_files(settings):
    # A level that reads a partition as a black box lists its own files.
    if "rtl_files" in settings:
        return settings["rtl_files"]
    design = scalar(settings, "design")
    description = os.path.join("designs", design + ".json")
    with open(description) as text:
        return json.load(text)["files"]


if __name__ == "__main__":
    settings = load(sys.argv[1])
    if sys.argv[2] == "rtl_files":
        print(" ".join(rtl_files(settings)))
    else:
        print(" ".join(settings.get(sys.argv[2], [])))
