/^  PIN fb_valid$/,/^  END fb_valid$/{
H
d
}
/^  END fb_sample\[0\]$/{
p
x
s/^\n//
}
