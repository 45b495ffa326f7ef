import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
NAME = "handoff_manifest"


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(REPOSITORY), *arguments], capture_output=True, text=True,
                          check=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off files with size, sha256 and commit.")
    parser.add_argument("--root", required=True, help="folder that the manifest's names are relative to")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    manifest = Path(arguments.manifest)

    # a stale manifest must not outlive a failed collection
    manifest.unlink(missing_ok=True)

    faults = []
    rows = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{path} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{path} is empty")
            continue
        rows.append((path.resolve().relative_to(root.resolve()).as_posix(), size, digest(path)))
    if faults:
        print(f"{NAME}: FAIL {len(faults)} of {len(arguments.files)} files: {'; '.join(faults)}")
        sys.exit(1)

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"{NAME}: FAIL git: {error}")
        sys.exit(1)

    width = max(len(name) for name, _, _ in rows)
    lines = [f"commit {commit}"]
    if changed:
        lines.append(f"the work tree differs from the commit in {len(changed)} paths (git status --porcelain):")
        lines += [f"  {line}" for line in changed]
    lines.append("")
    lines.append(f"{'file':{width}s} {'bytes':>12s}  sha256")
    lines += [f"{name:{width}s} {size:12d}  {sha}" for name, size, sha in rows]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{NAME}: PASS {len(rows)} files, {sum(size for _, size, _ in rows):,} bytes, commit {commit[:7]}"
          f"{' with a dirty tree' if changed else ''}, {manifest}")


if __name__ == "__main__":
    main()
