#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh    Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------------
# Usage: stamp.sh STAMP TEXT FILE...
#
# The stamp holds one hash over the content of every file and TEXT, and is
# rewritten only when that hash changes, so make sees a new date exactly
# then. SPEF carries its extraction date, and a design file carries its
# bench settings: neither is part of the content that a stage reads.
set -euo pipefail

stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"

for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

content() {
    local file=$1
    case "$file" in
        *.spef) sed '/^\*DATE/d' "$file" ;;
        designs/*.json)
            python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc")}, sort_keys=True))' "$file" ;;
        *) cat "$file" ;;
    esac
}

{
    for file in "$@"; do
        printf '%s  %s\n' "$(content "$file" | sha256sum | cut -d' ' -f1)" "$file"
    done
    echo "$text"
} | sha256sum > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
