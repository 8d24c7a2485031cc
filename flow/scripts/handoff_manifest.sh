#!/bin/bash
# Manifest of a hand-off folder: revision, commit, the databases it was
# written from, and the checksum of every file
# handoff_manifest.sh REVISION FOLDER INPUT...
set -euo pipefail
revision=$1
folder=$2
shift 2

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)

{
  echo "# revision $revision"
  echo "# commit $commit"
  if [ -z "$changes" ]; then
    echo "# tree clean"
  else
    echo "# tree dirty: $(echo "$changes" | wc -l) paths differ from the commit"
    echo "$changes" | sed 's/^/#   /'
  fi
  for input in "$@"; do
    echo "# input $(sha256sum "$input")"
  done
  echo "# files, checked by: grep -v '^#' manifest.txt | sha256sum -c"
  (cd "$folder" && find . -type f ! -name manifest.txt ! -name manifest.txt.tmp | sed 's|^\./||' | LC_ALL=C sort | xargs -r sha256sum)
} > "$folder/manifest.txt.tmp"
mv "$folder/manifest.txt.tmp" "$folder/manifest.txt"
grep -c '^[0-9a-f]\{64\} ' "$folder/manifest.txt" | sed "s/^/manifest $revision: /; s/$/ files/"
grep '^# tree' "$folder/manifest.txt"
