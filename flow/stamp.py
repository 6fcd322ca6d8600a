import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


# The hash is taken before the stage runs and kept aside, so an input edited during the
# run makes the next check fail instead of passing with a stale output.
def main():
    action, stamp, output, *inputs = sys.argv[1:]
    if action == "write":
        os.replace(stamp + ".pending", stamp)
        return 0
    value = digest(inputs)
    try:
        with open(stamp) as text:
            old = text.read().strip()
        fresh = old == value and os.path.exists(output)
    except OSError:
        fresh = False
    if not fresh:
        with open(stamp + ".pending", "w") as text:
            text.write(value + "\n")
    return 0 if fresh else 1


if __name__ == "__main__":
    sys.exit(main())
