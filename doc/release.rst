Rancagua-BIT release 1.0
========================

Release 1.0 holds two designs of the block `rancagua_bit`, built from one checkout:

- the frozen design, as signed off at RTL freeze, with `signoff/rancagua_bit.toml`;
- the changed design, the frozen design's final database with the late change brought in as an
  ECO (*Rancagua-BIT interface*, section *Worst response of a split read*), with
  `signoff/rancagua_bit_eco.toml`.

How it was built
----------------

RELEASE_HOW

Sign-off
--------

RELEASE_SIGNOFF

Views
-----

`make views` and `make eco-views` write the views of each design into `build/views` and
`build/views_eco`; *Rancagua-BIT integration notes*, section *Hand-off views*, says what each file
holds and how it is made. The abstract and the timing models are also committed, in `views/` and
`views/eco/`, and each design's sign-off compares them with the ones that it rebuilds.

RELEASE_VIEWS

What stays open
---------------

RELEASE_OPEN
