# Router violations as picture shapes, each widened to 4 um so that it shows
# at a whole-die scale
/bbox = / {
    gsub(/[(),]/, " ")
    printf "violation %.3f %.3f %.3f %.3f\n", $3 - 2, $4 - 2, $6 + 2, $7 + 2
}
