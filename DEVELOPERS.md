# Working on Khardung-SCB

## Build folder

Every build writes under `build/`. Make it a link to a folder outside the
repository before the first build, so that a clean checkout starts empty:

    mkdir -p /var/cache/khardung/build
    ln -s /var/cache/khardung/build build

A release build starts from a fresh clone with a new, empty folder behind
the link. Nothing under `build/` is committed.

## Locked limits

The files `signoff/*.limits.toml` are the specification's limits. They are
copied from the specification's lock as they are, with `rsync -rl`, and never
edited. `signoff lock` compares the copies with the lock. A limit that seems
to misstate the specification is listed in `signoff/pending` with its reason.

## Stages

Each stage of the flow is redone when the content of its inputs changes, not
their dates (`build/stamps*`). Never run `make` on a level while a sign-off
run reads that level's layout, since a stage that is redone rewrites the
files in place. Experiments go into folders of their own, for example

    make TOP_BUILD=build/exp/scb_top STAMPS=build/exp/stamps \
      -o build/scb_slice/views/views.stamp -o build/scb_top/synth/scb_top.v final-top

## Revisions

`make` builds the base revision and `make REVISION=strip` the strip revision.
The strip revision starts from the base revision's final netlists, so
`make REVISION=strip` builds the base layouts first.

## Sign-off

`make signoff SIGNOFF_FLAGS=--release` builds every layout of both revisions
and runs the sign-off on all four configurations, then the own checks, the
pin comparison and the hand-off views. A release run compares its figures
with `runs/signoff.csv`, and `--record` cannot go with `--release`: after a
change that moves the figures, write them first with
`signoff run signoff/NAME.toml --record --only placement,routing,power,slack,constrained,exceptions`
(add `bench,size` for a configuration with no record yet), once the slice's
own run has passed, since the top takes the slices' power from it. A sign-off run of one
configuration alone, on layouts that are built, is
`make [REVISION=strip] signoff-run-slice` or `signoff-run-top`. Give a run
with `--only` its own `--out`, since a run empties its folder.
