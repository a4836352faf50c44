#!/bin/bash
# ------------------------------------------------------------------
# stamp.sh
# Content stamp of one flow stage's inputs
# ------------------------------------------------------------------

# stamp.sh STAMP FILE.. [-- NAME=VALUE..]
# The stamp holds the checksum of every file and the settings, one a
# line. It is written only when that text changes, so its date is the
# date of the last change of content. Text that matches STAMP.built,
# the record of the stage's last run, takes back that record's date.
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

mkdir -p "$(dirname "$stamp")"
{
    if [ ${#files[@]} -gt 0 ]; then
        sha256sum "${files[@]}"
    fi
    if [ $# -gt 0 ]; then
        printf '%s\n' "$@"
    fi
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
elif cmp -s "$stamp.new" "$stamp.built"; then
    cp -p "$stamp.built" "$stamp"
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
