# place and route, four threads a run
LAYPNR = laypnr -threads 4 -no_init -no_splash -exit
LAYPNR_LOG = -log

# pictures and DEF reading in OpenROAD itself
OPENROAD = openroad -no_init -no_splash -exit

# layout streaming
KLAYOUT_PYTHON = $(PYTHON_EXE)
