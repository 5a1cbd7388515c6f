#!/usr/bin/env bash
# Manifest of the hand-off package

set -euo pipefail
folder=$1
shift
manifest=$folder/MANIFEST.txt
run=${HANDOFF_RUN:-unrecorded}
grade=${HANDOFF_GRADE:-ogu}
database=${HANDOFF_DB:-build/$grade/final.odb}

# Record the commit, and whether tracked files differ from it
commit=$(git rev-parse HEAD)
tree=clean
git diff --quiet HEAD -- || tree=dirty
echo "handoff: run $run, commit $commit, $tree tree"

# Write the provenance as comments, then one checksum line a file
# The comment lines keep the file readable by sha256sum -c, which skips them.
{
    echo "# $grade hand-off package"
    echo "# run $run"
    echo "# commit $commit"
    echo "# tree $tree"
    echo "# database $database $(sha256sum "$database" | cut -d ' ' -f 1)"
    echo "# written $(date -u '+%Y-%m-%d %H:%M') UTC"
    (cd "$folder" && sha256sum "$@")
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "handoff: wrote $manifest with $# files"

