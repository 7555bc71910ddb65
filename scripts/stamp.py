import argparse
import hashlib
import pathlib
import sys


def digest(paths, settings):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        total.update(b"\0")
        try:
            total.update(pathlib.Path(path).read_bytes())
        except (FileNotFoundError, IsADirectoryError):
            sys.exit(f"stamp: missing input {path}")
        total.update(b"\0")
    total.update(settings.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--settings", default="")
    arguments = parser.parse_args()

    stamp = pathlib.Path(arguments.stamp)
    value = digest(arguments.inputs, arguments.settings) + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
