# expect: regfile offer is not a done slot
s/^  OFFER_CLEARS: true;/  OFFER_CLEARS: false;/
