#!/usr/bin/env python3
# Every tracked file gets back the time it had when the build folder first saw its present
# content, so that make's date rules follow content. Content new to the build folder keeps its
# own time, which is later than anything built from other content.

import os
import subprocess


def git(*arguments, text_input=None):
    return subprocess.run(["git", *arguments], input=text_input, capture_output=True,
                          text=True, check=True).stdout


os.chdir(git("rev-parse", "--show-toplevel").strip())
record_path = os.path.join("build", ".content")

# content of every tracked file: the index's blob, hashed afresh where the work tree differs
content = {}
for entry in git("ls-files", "--stage", "-z").split("\0"):
    if entry:
        fields, path = entry.split("\t", 1)
        mode, blob = fields.split()[:2]
        if mode != "160000":
            content[path] = blob
edited = [path for path in git("diff", "--name-only", "-z").split("\0")
          if path in content and os.path.lexists(path)]
if edited:
    blobs = git("hash-object", "--stdin-paths", text_input="\n".join(edited) + "\n")
    content.update(zip(edited, blobs.split()))

seen = {}
if os.path.exists(record_path):
    with open(record_path) as record:
        for line in record:
            path, blob, mtime = line.rstrip("\n").split("\t")
            seen[path] = (blob, int(mtime))

kept = {}
for path, blob in content.items():
    try:
        status = os.lstat(path)
    except FileNotFoundError:
        continue
    if path in seen and seen[path][0] == blob:
        mtime = seen[path][1]
        if status.st_mtime_ns != mtime:
            os.utime(path, ns=(status.st_atime_ns, mtime), follow_symlinks=False)
    else:
        mtime = status.st_mtime_ns
    kept[path] = (blob, mtime)

if kept != seen:
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as record:
        for path in sorted(kept):
            record.write(f"{path}\t{kept[path][0]}\t{kept[path][1]}\n")
    os.replace(temporary, record_path)
