import hashlib
import os
import sys


def usage():
    sys.exit("usage: stamp.py STAMP [--value TEXT].. [FILE or FOLDER]..")


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def main():
    if len(sys.argv) < 2:
        usage()
    stamp = sys.argv[1]
    words = sys.argv[2:]
    digest = hashlib.sha256()

    # INPUTS
    while words:
        word = words.pop(0)
        if word == "--value":
            if not words:
                usage()
            digest.update(b"value\0" + words.pop(0).encode() + b"\0")
        elif os.path.isdir(word):
            for folder, subfolders, files in sorted(os.walk(word)):
                subfolders.sort()
                for name in sorted(files):
                    add_file(digest, os.path.join(folder, name))
        elif os.path.isfile(word):
            add_file(digest, word)
        else:
            sys.exit(f"stamp.py: no file {word}")

    # STAMP
    # The stamp is rewritten only when the sum changes, so that make sees a
    # new date exactly when some input's content has changed.
    line = digest.hexdigest() + "\n"
    if os.path.exists(stamp) and open(stamp).read() == line:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as out:
        out.write(line)
    os.replace(stamp + ".tmp", stamp)


main()
