#!/bin/sh
# check_manifest.sh DIR: DIR/SHA256SUMS lists every other file of DIR with its hash, and each matches
set -e
dir=$1
test -s "$dir/SHA256SUMS" || { echo "manifest: no $dir/SHA256SUMS"; exit 1; }
listed=$(wc -l < "$dir/SHA256SUMS")
present=$(cd "$dir" && find . -type f ! -name SHA256SUMS | wc -l)
if [ "$listed" -ne "$present" ]; then
  echo "manifest: $dir holds $present files and SHA256SUMS lists $listed"
  exit 1
fi
(cd "$dir" && sha256sum --strict --quiet -c SHA256SUMS) || { echo "manifest: $dir does not match its SHA256SUMS"; exit 1; }
echo "manifest: $listed files of $dir match SHA256SUMS"
