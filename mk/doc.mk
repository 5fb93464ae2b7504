# ===========================================================================
# doc.mk : document checks
# ===========================================================================

LINT_RUNS += lint-doc

lint-doc:
	$(PYTHON) -c "import docutils.core, sys; \
	  [docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2, 'report_level': 2}) for f in sys.argv[1:]]" \
	  doc/specification.rst $(wildcard doc/interface.rst doc/design_review.rst doc/handoff.rst)
