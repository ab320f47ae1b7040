#!/bin/sh
# OpenROAD with address-space randomization off. The resizer and the tree builder visit some
# objects in pointer order, and the database reuses the slots of deleted objects in that order,
# so with random addresses a stage could give the same cells in another database order, which
# the detailed router then follows. Fixed addresses also need a fixed start-up heap, so the
# variables that make and the shell set differently from one call to the next are left out.
exec env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u SIGNOFF_ARGS -u SIGNOFF_RELEASE \
  -u SIGNOFF_THREADS_tdi_slice -u SIGNOFF_THREADS_surcoat_tdi -u PWD -u OLDPWD -u _ -u SHLVL \
  setarch "$(uname -m)" -R "$OPENROAD_BINARY" "$@"
