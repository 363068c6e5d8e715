# expect: response queue overflow
s/^  INSTALL_CREDIT: true;/  INSTALL_CREDIT: false;/
