"""Released configurations' sources against the commit that their views name.

Each configuration of releases/sources.toml names the commit its views were built from and the
files, folders and line ranges that its layout and views read. A configuration passes when each
of them reads exactly as at that commit, and when no file has been added where a wildcard would
read it. Files added elsewhere, and documents, leave it as it is.

--headers prints, for the views' first line, one word for each argument: the commit of the last
configuration of a NAME+NAME group when every one of the group passes, and the commit followed
by "with changed sources" when one does not (or "unchecked" when git cannot be read), with "~"
for a space. Views with such a header never equal the committed ones. Without --headers, every
configuration is checked and listed, and the exit status is 1 if one fails.
"""
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tomllib


class Unreadable(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True)
    if result.returncode != 0:
        raise Unreadable(f"git {' '.join(args)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def blob_id(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def line_range(text, first, last, name):
    lines = text.splitlines(keepends=True)
    start = 0
    if first:
        start = next((i for i, line in enumerate(lines) if re.search(first, line.rstrip("\n"))), None)
        if start is None:
            raise ValueError(f"{name}: no line matches {first!r}")
    end = next((i for i in range(start + 1, len(lines)) if re.search(last, lines[i].rstrip("\n"))), None)
    if end is None:
        raise ValueError(f"{name}: no line matches {last!r} after {first or 'the first line'!r}")
    return "".join(lines[start:end + 1])


def check(name, release):
    """Differences of one configuration's own sources from its commit, as text lines."""
    commit = release["commit"]
    differences = []
    folders = release.get("folders", [])
    files = release.get("files", [])
    listed = {}
    if folders:
        for line in git("ls-tree", "-r", commit, "--", *folders).decode().splitlines():
            meta, path = line.split("\t", 1)
            if not path.endswith(".rst"):
                listed[path] = meta.split()[2]
    if files:
        for line in git("ls-tree", commit, "--", *files).decode().splitlines():
            meta, path = line.split("\t", 1)
            listed[path] = meta.split()[2]
        for path in files:
            if path not in listed:
                raise ValueError(f"{name}: {path} is not in commit {commit[:7]}")
    for path, blob in sorted(listed.items()):
        if not os.path.isfile(path):
            differences.append(f"missing {path}")
        elif blob_id(path) != blob:
            differences.append(f"changed {path}")
    for path, first, last in release.get("ranges", []):
        then = line_range(git("show", f"{commit}:{path}").decode(), first, last, f"{path} at {commit[:7]}")
        with open(path) as handle:
            now = line_range(handle.read(), first, last, path)
        if now != then:
            differences.append(f"changed {path} lines {first or '1'} to {last}")
    for pattern in release.get("closed", []):
        folder = os.path.dirname(pattern)
        then = set(git("ls-tree", "--name-only", commit, "--", folder + "/").decode().splitlines())
        present = [os.path.join(folder, entry) for entry in sorted(os.listdir(folder))] if os.path.isdir(folder) else []
        for path in present:
            if fnmatch.fnmatch(path, pattern) and os.path.isfile(path) and path not in then:
                differences.append(f"added {path}")
    return differences, len(listed), len(release.get("ranges", []))


def chain(releases, name):
    names = []
    while name:
        if name not in releases:
            raise ValueError(f"no configuration {name} in the sources file")
        names.insert(0, name)
        name = releases[name].get("base")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--sources", default="releases/sources.toml")
    parser.add_argument("--headers", nargs="+", metavar="NAME[+NAME]")
    args = parser.parse_args()
    with open(args.sources, "rb") as handle:
        releases = tomllib.load(handle)["release"]

    if args.headers:
        results = {}
        words = []
        for group in args.headers:
            names = []
            for name in group.split("+"):
                names += [n for n in chain(releases, name) if n not in names]
            commit = releases[group.split("+")[-1]]["commit"]
            try:
                for name in names:
                    if name not in results:
                        results[name] = bool(check(name, releases[name])[0])
                words.append(commit + ("~with~changed~sources" if any(results[n] for n in names) else ""))
            except Unreadable:
                words.append(commit + "~unchecked")
        print(" ".join(words))
        return 0

    failed = 0
    for name in releases:
        try:
            differences = []
            counted = []
            for part in chain(releases, name):
                found, files, ranges = check(part, releases[part])
                differences += found
                counted.append(f"{part} {releases[part]['commit'][:7]}: {files} files, {ranges} ranges")
        except (Unreadable, ValueError, OSError) as error:
            print(f"RELEASE SOURCES FAIL {name}: cannot be read ({error})")
            failed += 1
            continue
        if differences:
            failed += 1
            print(f"RELEASE SOURCES FAIL {name}: {len(differences)} differences")
            for line in differences:
                print(f"    {line}")
        else:
            print(f"RELEASE SOURCES PASS {name}: as at {'; '.join(counted)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
