#!/bin/bash
# ------------------------------------------------------------------
# layout_digests.sh
# Released final DEFs against their recorded MD5
# ------------------------------------------------------------------

# layout_digests.sh LIST [LEVEL..]
# Each named level (every level of LIST without names) must have its
# final DEF in the build folder with the MD5 that LIST records. A
# missing DEF or a level that LIST does not hold fails.
set -u
list=$1
shift

status=0
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    mapfile -t levels < <(grep -v '^#' "$list" | awk 'NF == 3 {print $1}')
fi
if [ ${#levels[@]} -eq 0 ]; then
    echo "FAIL released layouts: $list holds no level"
    exit 1
fi

for level in "${levels[@]}"; do
    read -r path digest < <(awk -v level="$level" '$1 == level {print $2, $3}' "$list")
    if [ -z "${path:-}" ]; then
        echo "FAIL released layouts: $list has no entry for $level"
        status=1
    elif [ ! -s "$path" ]; then
        echo "FAIL released layouts: $level has no final DEF at $path"
        status=1
    else
        actual=$(md5sum "$path" | cut -d' ' -f1)
        if [ "$actual" = "$digest" ]; then
            echo "PASS released layouts: $level $path MD5 $actual"
        else
            echo "FAIL released layouts: $level $path MD5 $actual, released $digest"
            status=1
        fi
    fi
    path=""
done
exit $status
