/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_g05_/d
}
