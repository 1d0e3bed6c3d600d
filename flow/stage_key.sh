#!/bin/sh
# Stage key
# Writes KEY only when the hash of the named files' contents and the settings
# changes, so that a stage reruns on new content and never on a new date alone.
# FILE#Heading stands for one section of a settings file: a heading is a comment
# line after a blank line, and the section runs to the next heading.
key=$1
shift
new=$(for item in "$@"; do
  file=${item%%#*}
  if [ "$file" != "$item" ] && [ -f "$file" ]; then
    printf '%s %s\n' "$item" "$(awk -v heading="# ${item#*#}" '
      (NR == 1 || blank) && /^# / { inside = ($0 == heading) }
      inside { print }
      { blank = ($0 == "") }' "$file" | sha256sum | cut -d' ' -f1)"
  elif [ -f "$item" ]; then
    printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
  else
    printf '%s\n' "$item"
  fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
  mkdir -p "$(dirname "$key")"
  echo "$new" > "$key"
  echo "$(basename "$key" .key): inputs changed"
fi
