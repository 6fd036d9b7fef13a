# Layout tool

export OPENROAD_EXE = /usr/local/bin/laypnr
