#!/bin/bash
# usage: protocol/run.sh [BUILD_DIR] [--bug NAME | --only CONFIGURATION]
#   without an option: check every model configuration, fail on any error or time-out
#   with --bug NAME: set the broken-variant constant NAME to 1 in the model that has it,
#   and pass only if the checker then reports an error
#   with --only CONFIGURATION: check that configuration alone
#   MODEL_THREADS sets the checker's threads (8)
set -e

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/model}
bug=
only=
case "$2" in
    "") ;;
    --bug) bug=$3 ;;
    --only) only=$3 ;;
    *)
        echo "run.sh: unknown option $2" >&2
        exit 2
        ;;
esac
if [ -n "$2" ] && [ -z "$3" ]; then
    echo "run.sh: $2 needs a name" >&2
    exit 2
fi

threads=${MODEL_THREADS:-8}
limit_seconds=300

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "run.sh: $tool not found (the models need the rumur package and a C compiler)" >&2
        exit 1
    fi
done

mkdir -p "$build"

# the final revision's prefetch, at the size where a probe and a miss meet on one key and on the last entries
prefetch_settings="PREFETCH=1 PAGE_COUNT=3 STREAM_COUNT=1 ENTRY_COUNT=3 RELAXED_WRITES=0"

# translation sizes with the RTL's skid buffer, active records and invalidation states; the host may answer a request
# from before its change at any time
size_settings="SIZES=1 STREAM_COUNT=1 RELAXED_WRITES=0"

# the host answers every request within a cycle of its allocation and every rspN_ready is high while a response
# waits; inv_cpl_valid must then rise within the bound's cycles of the acceptance
bound_settings="HOST_LATENCY=1 INVALIDATION_CYCLE_LIMIT=17"

# name, model file, constant overrides
configurations=(
    "messages messages.m"
    "messages_r5 messages.m ENTRY_COUNT=1 POSITION_COUNT=2"
    "pipeline pipeline.m"
    "pipeline_capture_wake pipeline.m WAKE_AT_CAPTURE=1 STREAM_COUNT=1"
    "pipeline_prefetch pipeline.m $prefetch_settings"
    "pipeline_size pipeline.m $size_settings"
    "pipeline_size_bound pipeline.m $size_settings $bound_settings"
)

set_constant() {
    local file=$1 name=$2 value=$3
    if ! grep -Eq "^  $name: [0-9]+;" "$file"; then
        echo "run.sh: constant $name not found in $file" >&2
        exit 1
    fi
    sed -i -E "s/^  $name: [0-9]+;/  $name: $value;/" "$file"
}

# returns 0 when the checker finished without error, 1 when it reported one
check() {
    local name=$1 model=$2
    shift 2
    local source="$build/$name.m"
    local log="$build/$name.log"

    cp "$here/$model" "$source"
    for setting in "$@"; do
        set_constant "$source" "${setting%%=*}" "${setting#*=}"
    done

    rumur --quiet --threads $threads --deadlock-detection stuttering \
        --output "$build/$name.c" "$source"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

    local start=$SECONDS
    local status=0
    timeout $limit_seconds "$build/$name" > "$log" 2>&1 || status=$?
    local elapsed=$((SECONDS - start))

    local states
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')
    if [ $status -eq 124 ]; then
        echo "$name: did not finish in $limit_seconds s (see $log)"
        exit 1
    fi
    if [ $status -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
        echo "$name: $states states, $elapsed s, no error"
        return 0
    fi
    if [ $status -eq 1 ] && grep -q "error(s) found" "$log"; then
        local reason
        reason=$(grep -A3 "error trace for the error" "$log" | grep -v "error trace" | grep -m1 . \
            | sed 's/^[[:space:]]*//')
        grep "not hit" "$log" | sed 's/^[[:space:]]*/  /' || true
        echo "$name: ERROR after ${states:-?} states, $elapsed s: ${reason:-see $log}"
        return 1
    fi
    echo "$name: checker ended with status $status and no verdict (see $log)"
    exit 1
}

if [ -n "$bug" ]; then
    for model in messages.m pipeline.m; do
        if grep -Eq "^  $bug: [0-9]+;" "$here/$model"; then
            settings=
            if [[ $bug == PREFETCH_* ]]; then
                settings=$prefetch_settings
            elif [[ $bug == SIZE_SETTLE_* ]]; then
                settings="$size_settings $bound_settings"
            elif [[ $bug == SIZE_* ]]; then
                settings=$size_settings
            fi
            if check "${model%.m}_${bug,,}" "$model" $settings "$bug=1"; then
                echo "run.sh: $bug=1 was not caught"
                exit 1
            fi
            echo "run.sh: $bug=1 caught as expected, trace in $build/${model%.m}_${bug,,}.log"
            exit 0
        fi
    done
    echo "run.sh: no model has a constant $bug" >&2
    exit 2
fi

failed=0
checked=0
for configuration in "${configurations[@]}"; do
    if [ -n "$only" ] && [ "${configuration%% *}" != "$only" ]; then
        continue
    fi
    check $configuration || failed=1
    checked=$((checked + 1))
done
if [ $checked -eq 0 ]; then
    echo "run.sh: no configuration $only" >&2
    exit 2
fi
if [ $failed -ne 0 ]; then
    echo "protocol models: FAIL"
    exit 1
fi
echo "protocol models: PASS"
