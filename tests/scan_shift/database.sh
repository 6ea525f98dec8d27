# Scan test database

# Print the database given, or the latest one with stitched chains
latest_database() {
    if [ -n "$1" ]; then
        echo "$1"
        return
    fi
    for stage in 6_final 4_cts 3_2_stitch; do
        if [ -f build/flow/$stage.odb ]; then
            echo build/flow/$stage.odb
            return
        fi
    done
}
