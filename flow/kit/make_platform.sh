#!/usr/bin/env bash
set -euo pipefail

withdrawn=fakeregfile_128x64
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
dest=${1:-build/platform/asap7}
mkdir -p "$(dirname "$dest")"
dest=$(cd "$(dirname "$dest")" && pwd -P)/$(basename "$dest")

# INPUT DIGEST
# The copy is rebuilt when the kit's files or this script change in content,
# whatever their dates say.
digest=$( {
  echo "$dest"
  sha256sum "$0" | cut -d' ' -f1
  cd "$source_dir"
  find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
} | sha256sum | cut -d' ' -f1)

leftovers() {
  find "$1" -name "*$withdrawn*"
  grep -rl --exclude='*.gz' "$withdrawn" "$1" || true
  find "$1" -name '*.gz' -print0 | while IFS= read -r -d '' packed; do
    if zcat "$packed" | grep -q "$withdrawn"; then
      echo "$packed"
    fi
  done
}

if [[ -f $dest/.inputs.sha256 && $(cat "$dest/.inputs.sha256") == "$digest" ]]; then
  if [[ -z $(leftovers "$dest") ]]; then
    echo "platform copy $dest is up to date"
    exit 0
  fi
fi

# COPY
work=$(mktemp -d "$dest.new.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -a "$source_dir/." "$work/"
chmod -R u+w "$work"

# REMOVE THE WITHDRAWN MACRO
find "$work" -name "*$withdrawn*" -print -delete

# Make and Tcl files may list its views among others. Drop each word that
# names it rather than the whole line, so that continued lists stay intact.
{ grep -rlI --include='*.mk' --include='*.tcl' --include='*.cfg' "$withdrawn" "$work" || true; } |
  while IFS= read -r file; do
    echo "removing $withdrawn from ${file#"$work"/}"
    sed -i -E "s#[^[:space:]\"{}]*$withdrawn[^[:space:]\"{}]*##g" "$file"
  done

# REGISTER FILE POWER
# The specification counts each 64x64 register file at 2.5 mW, which the
# sign-off configurations add as the macro's own power. The kit's Liberty
# view of it also has internal power tables, which would count it a second
# time, so sign-off reads a copy without them. Its timing is unchanged.
register_file=$work/lib/NLDM/fakeregfile_64x64
perl -0777 -pe 's/internal_power\s*\(\s*\)\s*(\{(?:[^{}]++|(?1))*\})//g' "$register_file.lib" > "$register_file.no_power.lib"
if grep -q internal_power "$register_file.no_power.lib" || ! grep -q 'cell *( *fakeregfile_64x64 *)' "$register_file.no_power.lib"; then
  echo "error: the register file's view without power tables is malformed" >&2
  exit 1
fi

# KLAYOUT TECHNOLOGY
# The kit's .lyt finds its layer properties and technology LEF through paths
# relative to the flow's folder. Point them at the copy instead.
sed -i "s#\./platforms/asap7/#$dest/#g" "$work/KLayout/asap7.lyt"
grep -q "<base-path>$dest/KLayout/</base-path>" "$work/KLayout/asap7.lyt"
test -f "$work/KLayout/asap7.lyp"

# CHECK
found=$(leftovers "$work")
if [[ -n $found ]]; then
  echo "error: $withdrawn is still present in:" >&2
  echo "$found" >&2
  exit 1
fi

# INSTALL
echo "$digest" > "$work/.inputs.sha256"
rm -rf "$dest.old"
if [[ -d $dest ]]; then
  mv "$dest" "$dest.old"
fi
mv "$work" "$dest"
trap - EXIT
rm -rf "$dest.old"
echo "platform copy written to $dest"
