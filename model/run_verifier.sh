# usage: run_verifier.sh BUILD NAME DEADLOCK EXPECT
# builds BUILD/NAME.m with rumur, runs it, and fails unless the result is EXPECT
build=$1
name=$2
deadlock=$3
expect=$4
rumur=${RUMUR:-rumur}
compiler=${CC:-cc}
threads=${THREADS:-4}

for tool in "$rumur" "$compiler"; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$name: $tool is not installed (rumur comes from the Debian package rumur)"
        exit 1
    fi
done

cd "$build" || exit 1
"$rumur" --quiet --threads "$threads" --deadlock-detection "$deadlock" --output "$name.c" "$name.m" || exit 1
"$compiler" -O2 -mcx16 -o "$name" "$name.c" -lpthread || exit 1

start=$(date +%s)
./"$name" > "$name.log" 2>&1
status=$?
end=$(date +%s)

rules=$(grep -c '^ *rule "\|^ *rule$' "$name.m")
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$name.log" | tail -n 1)
found=$(grep -A 2 'error trace for the error\|violated' "$name.log" | grep -v '^$' | sed -n 2p | sed 's/^[[:space:]]*//')
echo "$name: $rules rules declared, $states, $((end - start)) s, ${found:-no error found}"

if [ "$expect" = pass ] && [ $status -ne 0 ]; then
    echo "$name: failed, trace in $build/$name.log"
    exit 1
fi
if [ "$expect" = fail ] && [ $status -eq 0 ]; then
    echo "$name: the first draft no longer fails"
    exit 1
fi
exit 0
