#!/bin/sh
# ==========================================================================
# stamp.sh  Content stamp of a stage's inputs
# ==========================================================================
#
# stamp.sh STAMP WORDS -- FILES
# The stamp is rewritten only when the sum of the words and the files'
# contents changes, so make redoes a stage on content, never on dates.

set -eu
stamp=$1
shift
words=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    words="$words $1"
    shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

sum=$( { echo "$words"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
