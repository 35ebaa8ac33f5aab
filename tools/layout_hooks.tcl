# Stage hooks of the layout tool

proc hook_place {} {
  set_effort normal
}
