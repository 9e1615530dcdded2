#!/usr/bin/env bash
# Prerequisites of the long targets
set -uo pipefail

# The Makefile passes its settings in the environment and runs this from the project's root.
# With --brief, only what is missing is shown, on standard error, and the names of the missing
# items go to standard output as one line, for make to quote.
brief=0
if [ "${1:-}" = --brief ]; then
  brief=1
fi

checked=0
missing=()

# Record one item
report() {
  if [ $brief -eq 0 ]; then
    printf '  %-8s %s: %s\n' "$1" "$2" "$3"
  elif [ "$1" = MISSING ]; then
    printf '  %-8s %s: %s\n' "$1" "$2" "$3" >&2
  fi
}
present() {
  checked=$((checked + 1))
  report ok "$1" "$2"
}
absent() {
  checked=$((checked + 1))
  missing+=("$1")
  report MISSING "$1" "$2"
}

# Check a command by the first word of its setting, and print where it was found
command_item() {
  local name=$1 value=$2 hint=$3 word path
  word=${value%% *}
  if [ -z "$word" ]; then
    absent "$name" "not set; $hint"
  elif path=$(command -v "$word"); then
    present "$word${name:+ ($name)}" "$path"
  else
    absent "$word${name:+ ($name)}" "not found; $hint"
  fi
}

# Check that a Python imports a module, and print the error where it does not
module_item() {
  local python=$1 variable=$2 module=$3 hint=$4 error
  if error=$("$python" -c "import $module" 2>&1); then
    present "$module for $python ($variable)" "imports"
  else
    absent "$module for $python ($variable)" "$(printf '%s\n' "$error" | tail -n 1); $hint"
  fi
}

[ $brief -eq 1 ] || echo "prerequisites: commands, Python modules, release commit and kit of the long targets"

# Make, which must know grouped targets
make_command=${MAKE_COMMAND:-make}
if ! command -v "$make_command" > /dev/null; then
  absent make "not found; install GNU Make 4.3 or newer (apt-get install make)"
else
  make_version=$("$make_command" --version 2>/dev/null | sed -n '1s/^GNU Make \([0-9][0-9.]*\).*/\1/p')
  if [ -n "$make_version" ] && printf '4.3\n%s\n' "$make_version" | sort -V -C; then
    present make "GNU Make $make_version"
  else
    absent make "${make_version:+GNU Make $make_version, }4.3 or newer is needed for grouped targets (apt-get install make)"
  fi
fi

# Commands that the recipes call by name
command_item "" patch "the ECO sources are patched copies (apt-get install patch)"
command_item "" sha256sum "every stage digests its inputs (apt-get install coreutils)"
command_item "" cmp "every stage digests its inputs (apt-get install diffutils)"
command_item "" diff "make eco-model compares the ECO cases (apt-get install diffutils)"

# Python of the scripts and tests, and Python of the GDS merge
python=${PYTHON:-python3}
if version=$("$python" -c 'import sys; print("%d.%d.%d" % sys.version_info[:3]); sys.exit(sys.version_info < (3, 11))' 2>/dev/null); then
  present "$python (PYTHON)" "Python $version"
  module_item "$python" PYTHON pytest "install it with $python -m pip install pytest"
  module_item "$python" PYTHON numpy "the spare check measures reach with it; install it with $python -m pip install numpy"
elif [ -n "$version" ]; then
  absent "$python (PYTHON)" "Python $version, and the scripts need 3.11 or newer (tomllib)"
else
  absent "$python (PYTHON)" "not found or does not run, so pytest was not checked"
fi

layout_python=${LAYOUT_PYTHON:-$python}
if command -v "$layout_python" > /dev/null; then
  module_item "$layout_python" LAYOUT_PYTHON klayout.db "install klayout for it, or set LAYOUT_PYTHON to a Python that has it"
else
  absent "$layout_python (LAYOUT_PYTHON)" "not found, so klayout.db was not checked"
fi

# Tools of the flow, the testbench, the sign-off runs, the pictures and the hand-off timing
for variable in SYNTH PNR SIM EQ; do
  command_item $variable "${!variable:-}" "the command is set in tools/tools.mk (see tools/README.rst)"
done
command_item VERILATOR "${VERILATOR:-}" "the bench and the ECO legacy bench are built with it"
command_item SIGNOFF "${SIGNOFF:-}" "it runs the sign-off of each level"
command_item OPENROAD "${OPENROAD:-}" "it draws the pictures"
command_item STA "${STA:-}" "make handoff times the hand-off views with it"

# Release commit, which make eco-partition reads from git
commit=${RELEASE_COMMIT:-}
if [ -z "$commit" ]; then
  absent "release commit" "not set; the Makefile passes ECO_RELEASE_COMMIT"
elif ! command -v git > /dev/null; then
  absent git "not found, and make eco-partition reads release commit $commit from git (apt-get install git)"
elif ! error=$(git rev-parse --git-dir 2>&1); then
  absent "release commit $commit" "no git checkout here ($(printf '%s\n' "$error" | tail -n 1)), so make eco-partition can't read it; work in a clone of the repository, not a copy or tarball"
elif git cat-file -e "$commit^{commit}" 2>/dev/null; then
  present "release commit $commit" "$(git log -1 --format='%h %s' "$commit" | cut -c 1-60)"
elif [ "$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ]; then
  absent "release commit $commit" "not in this shallow clone, and make eco-partition reads it; run git fetch --unshallow"
else
  absent "release commit $commit" "not in this clone, and make eco-partition reads it; fetch the history of main"
fi

# ASAP7 kit. Synthesis and equivalence read it under FLOW_HOME whatever PLATFORM_DIR says.
flow_home=${FLOW_HOME:-}
if [ -z "$flow_home" ]; then
  absent "FLOW_HOME" "not set; synthesis and equivalence read the ASAP7 platform from \$FLOW_HOME/platforms/asap7"
elif [ -d "$flow_home/platforms/asap7" ]; then
  present "ASAP7 platform (FLOW_HOME)" "$flow_home/platforms/asap7"
else
  absent "$flow_home/platforms/asap7 (FLOW_HOME)" "no such folder"
fi
if [ -n "${PLATFORM_DIR:-}" ]; then
  if [ -d "$PLATFORM_DIR" ]; then
    present "ASAP7 platform (PLATFORM_DIR)" "$PLATFORM_DIR"
  else
    absent "$PLATFORM_DIR (PLATFORM_DIR)" "no such folder"
  fi
fi

# Summary: every missing item by name
if [ ${#missing[@]} -eq 0 ]; then
  echo "prerequisites: all $checked present" >&$((brief + 1))
  exit 0
fi
names=$(printf '%s, ' "${missing[@]}")
names=${names%, }
if [ $brief -eq 1 ]; then
  echo "prerequisites: ${#missing[@]} of $checked missing" >&2
  echo "$names"
else
  echo "prerequisites: ${#missing[@]} of $checked missing: $names"
fi
exit 1
