#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder: each file with what made it.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sources", required=True, help="lines of: file, source, step, commit, tab-separated")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off, with the digests of its inputs")
    parser.add_argument("--gds", default="emerald_chip.gds")
    args = parser.parse_args()

    entries = {}
    for line in open(args.sources):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            print("handoff_manifest: FAIL unread line: %s" % line.strip())
            return 1
        entries[fields[0]] = fields[1:]

    # Every file in the folder has an entry, and every entry a file.
    found = set()
    for root, _, files in os.walk(args.folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative not in ("MANIFEST.tsv", os.path.basename(args.sources)):
                found.add(relative)
    unlisted = sorted(found - set(entries))
    absent = sorted(set(entries) - found)
    if unlisted or absent:
        print("handoff_manifest: FAIL files without an entry %s, entries without a file %s" % (unlisted[:5], absent[:5]))
        return 1

    # The GDS is the one that the sign-off judged.
    judged = json.load(open(args.signoff_report)).get("inputs", {})
    judged_gds = [value for key, value in judged.items() if key.endswith(".gds")]
    digests = {relative: digest(os.path.join(args.folder, relative)) for relative in sorted(entries)}
    if judged_gds != [digests.get(args.gds)]:
        print("handoff_manifest: FAIL %s is not the GDS that the sign-off judged (%s)" % (args.gds, judged_gds))
        return 1

    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("file\tbytes\tsha256\trun\tcommit\tmade by\tsource\n")
        for relative in sorted(entries):
            source, step, commit = entries[relative]
            path = os.path.join(args.folder, relative)
            manifest.write("\t".join([relative, str(os.path.getsize(path)), digests[relative], args.run, commit, step, source]) + "\n")
    print("handoff_manifest: %d files of %s, the GDS the one the sign-off judged" % (len(entries), args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
