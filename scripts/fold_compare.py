#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def tree_files(root, folders):
    files = {}
    for folder in folders:
        top = os.path.join(root, folder)
        if not os.path.isdir(top):
            raise SystemExit(f"fold-compare: FAIL, {top} is not a folder")
        for directory, _, names in os.walk(top):
            for name in names:
                path = os.path.join(directory, name)
                files[os.path.relpath(path, root)] = digest(path)
    return files


# The paths that a patch for patch -p1 writes, each as changed, added or removed.
def patched_paths(patch):
    paths = {}
    old = None
    with open(patch, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("--- "):
                old = line[4:].split("\t")[0].strip()
            elif line.startswith("+++ ") and old is not None:
                new = line[4:].split("\t")[0].strip()
                if new == "/dev/null":
                    paths[old.split("/", 1)[1]] = "removed"
                elif old == "/dev/null":
                    paths[new.split("/", 1)[1]] = "added"
                else:
                    paths.setdefault(new.split("/", 1)[1], "changed")
                old = None
    if not paths:
        raise SystemExit(f"fold-compare: FAIL, {patch} names no file")
    return paths


def main():
    parser = argparse.ArgumentParser(description="folded sources against the patched copy, file by file")
    parser.add_argument("--folded", required=True, help="root of the folded tree")
    parser.add_argument("--reference", required=True, help="root of the patched copy")
    parser.add_argument("--base", required=True, help="root of the tree before the patches")
    parser.add_argument("--patch", action="append", default=[], help="a patch applied to the base, in order")
    parser.add_argument("--label", action="append", default=[], help="the name that the table gives each patch")
    parser.add_argument("--folder", action="append", default=[], help="a folder compared in every tree")
    parser.add_argument("--fold-commit", action="append", default=[],
                        help="a file that the folding commit itself adds, changes or removes")
    parser.add_argument("--later", action="append", default=[],
                        help="a file that a commit after the fold adds to the folded tree or changes in it")
    parser.add_argument("--target", default="make fold-compare", help="the make target that the table names")
    parser.add_argument("--build", default="", help="the build that the table names")
    parser.add_argument("--out", required=True, help="table, reStructuredText")
    args = parser.parse_args()

    folders = args.folder or ["rtl", "model", "tb", "tests/cases"]
    labels = args.label or args.patch
    if len(labels) != len(args.patch):
        raise SystemExit("fold-compare: FAIL, give one --label for each --patch")

    folded = tree_files(args.folded, folders)
    reference = tree_files(args.reference, folders)
    base = tree_files(args.base, folders)
    touched = {}
    for patch, label in zip(args.patch, labels):
        for path, kind in patched_paths(patch).items():
            touched.setdefault(path, []).append((label, kind))

    # Each file must be the same in both trees, but for those that the folding commit changes itself,
    # and any change from the base must come from a patch.
    rows = []
    failures = []
    for path in sorted(set(folded) | set(reference) | set(base) | set(args.fold_commit) | set(args.later)):
        if path in args.fold_commit:
            if folded.get(path) == reference.get(path):
                verdict = "listed as changed by the folding commit, but the same"
                failures.append(f"{path}: {verdict}")
            elif path not in reference:
                verdict = "added by the folding commit"
            elif path not in folded:
                verdict = "removed by the folding commit"
            else:
                verdict = "changed by the folding commit"
        elif path in args.later:
            if path not in folded or folded.get(path) == reference.get(path):
                verdict = "listed as changed after the fold, but not so"
                failures.append(f"{path}: {verdict}")
            elif path in reference:
                verdict = "changed after the fold"
            else:
                verdict = "added after the fold"
        elif path not in folded and path not in reference:
            verdict = "in neither tree"
        elif path not in folded:
            verdict = "missing from the folded tree"
        elif path not in reference:
            verdict = "not in the patched copy"
        elif folded[path] != reference[path]:
            verdict = "differs"
        else:
            verdict = "same"
        if verdict in ("missing from the folded tree", "not in the patched copy", "differs"):
            failures.append(f"{path}: {verdict}")

        patches = [label for label, _ in touched.get(path, [])]
        named = ", ".join(patches)
        if path not in reference and path not in base:
            origin = "in neither the base nor the patched copy"
        elif path not in reference:
            removed = [label for label, kind in touched.get(path, []) if kind == "removed"]
            origin = "removed by " + (", ".join(removed) or "no patch")
        elif path not in base:
            origin = "added by " + (named or "no patch")
        elif base[path] == reference[path]:
            origin = "as before the patches"
        else:
            origin = "changed by " + (named or "no patch")
        if origin.endswith("no patch"):
            failures.append(f"{path}: {origin}")
        rows.append((path, verdict, origin))

    same = sum(1 for row in rows if row[1] == "same")
    unchanged = sum(1 for row in rows if row[2] == "as before the patches")
    with open(args.out, "w") as handle:
        source = f" from {args.build}" if args.build else ""
        handle.write(f".. Generated by scripts/fold_compare.py ({args.target}){source}. Do not edit.\n\n")
        handle.write("Folded sources\n==============\n\n")
        handle.write(f"Every file of {', '.join(folders)} in the folded tree against the patched copy, and the patched copy\n"
                     "against the tree before the patches.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - File\n     - Folded against patched copy\n     - Against the tree before the patches\n")
        for path, verdict, origin in sorted(rows):
            handle.write(f"   * - ``{path}``\n     - {verdict}\n     - {origin}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    summary = f"{len(rows)} files, {same} the same in both trees, {unchanged} as before the patches, table in {args.out}"
    if failures:
        print(f"fold-compare: FAIL, {len(failures)} failed, {summary}")
        sys.exit(1)
    print(f"fold-compare: PASS, {summary}")


if __name__ == "__main__":
    main()
