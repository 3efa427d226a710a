# Patch that applies only with fuzz
# Change the first context line of every hunk, which patch would skip at fuzz 1
/^@@ /{
n
s/^ \(.*[^ ]\) *$/ \1 \/\/ changed/
}
