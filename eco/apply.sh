#!/usr/bin/env bash
# Exports the committed tree (HEAD) into OUT, emptied first, and applies the
# patches eco/NAME/*.patch of that tree to it in name order. Any patch that
# does not apply whole stops the script with an error.
#
#     eco/apply.sh NAME OUT
set -euo pipefail
export LC_ALL=C

if [ $# -ne 2 ]; then
    echo "usage: eco/apply.sh NAME OUT" >&2
    exit 2
fi
name=$1
out=$2
repo=$(cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)" && pwd -P)

# The patches are those committed with the tree, in name order.
mapfile -t patches < <(git -C "$repo" ls-tree --name-only HEAD "eco/$name/" | grep '\.patch$' | sort)
if [ ${#patches[@]} -eq 0 ]; then
    echo "no patch committed in eco/$name" >&2
    exit 1
fi

# OUT must be a folder of its own: not the repository or a folder above it,
# and inside the repository only under the ignored build folder.
out=$(realpath -m "$out")
out=${out%/}
case "$repo/" in
    "$out"/*)
        echo "OUT ${out:-/} holds the repository" >&2
        exit 1
        ;;
esac
case "$out/" in
    "$repo"/build/*) ;;
    "$repo"/*)
        echo "OUT $out lies inside the repository, outside build/" >&2
        exit 1
        ;;
esac

mkdir -p "$out"
find "$out" -mindepth 1 -delete
git -C "$repo" archive HEAD | tar -x -C "$out"
echo "exported $(git -C "$repo" rev-parse --short HEAD) into $out"

# OUT holds no .git, and git apply must not find a repository above it:
# inside one it would skip the paths outside OUT.
for patch in "${patches[@]}"; do
    (cd "$out" && GIT_CEILING_DIRECTORIES=$(dirname "$out") git apply "$patch")
    echo "applied $patch"
done
