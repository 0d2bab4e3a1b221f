#!/bin/bash
set -u
work=${CHECKS_DIR:-build/checks}/store_sim_cases
store=${M128_DIR:-build/m128}/src/rtl/dei_linestore.sv
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# bad_store NAME: a copy of the derivative's store in $work/NAME with the case's patch applied
bad_store() {
  mkdir -p "$work/$1" &&
    cp "$store" "$work/$1/dei_linestore.sv" &&
    patch -s "$work/$1/dei_linestore.sv" < "tests/cases/store_$1.patch"
}

# GOOD STORES
CHECKS_DIR=$work/good expect good pass scripts/store_sim.sh

# BAD CASES
# The word macro drops ce at the odd beat, so the next read finds no data.
if bad_store no_repeat_read > "$work/no_repeat_read.make.log" 2>&1; then
  CHECKS_DIR=$work/no_repeat_read expect no_repeat_read "read data of the 256x128 store is unknown" \
    scripts/store_sim.sh "$work/no_repeat_read"
else
  not_made no_repeat_read
fi

# The even beat writes its word into the macro it reads.
if bad_store write_read_macro > "$work/write_read_macro.make.log" 2>&1; then
  CHECKS_DIR=$work/write_read_macro expect write_read_macro "the stores differ" \
    scripts/store_sim.sh "$work/write_read_macro"
else
  not_made write_read_macro
fi

# The last word of a line with an odd count of pairs waits for a write that the flush never
# gives, so it is not written.
if bad_store odd_last_word > "$work/odd_last_word.make.log" 2>&1; then
  CHECKS_DIR=$work/odd_last_word expect odd_last_word "the stores differ" \
    scripts/store_sim.sh "$work/odd_last_word"
else
  not_made odd_last_word
fi

# A store that does not compile gives no result, which is a failure.
if bad_store syntax_error > "$work/syntax_error.make.log" 2>&1; then
  CHECKS_DIR=$work/syntax_error expect syntax_error "gave no result" \
    scripts/store_sim.sh "$work/syntax_error"
else
  not_made syntax_error
fi

# A missing store is a failure, not a pass.
CHECKS_DIR=$work/missing expect no_store "no file" scripts/store_sim.sh "$work/missing"

summary
